#!/usr/bin/env python3
"""Writes the pin order of a final DEF for the chip: every pin shape on the die edge with its edge, layer, position
and order along that edge."""

import argparse
import re
import sys

COLUMNS = ["pin", "direction", "use", "edge", "layer", "x_um", "y_um", "width_um", "order"]
EDGES = ["west", "east", "north", "south"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CannotRun(Exception):
    pass


def transform(box, orient, x, y):
    x0, y0, x1, y1 = box
    turned = []
    for px, py in ((x0, y0), (x1, y1)):
        px, py = {
            "N": (px, py), "S": (-px, -py), "W": (-py, px), "E": (py, -px),
            "FN": (-px, py), "FS": (px, -py), "FW": (py, px), "FE": (-py, -px),
        }[orient]
        turned.append((px, py))
    (ax, ay), (bx, by) = turned
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"(?m)#.*$", "", text)
    units = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise CannotRun(f"{path} gives no UNITS DISTANCE MICRONS")
    die = re.search(r"\bDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not die:
        raise CannotRun(f"{path} has no rectangular DIEAREA")
    start = re.search(r"(?m)^\s*PINS\s+(\d+)\s*;", text)
    if not start:
        raise CannotRun(f"{path} has no PINS section")
    end = re.search(r"(?m)^\s*END\s+PINS\b", text[start.end():])
    if not end:
        raise CannotRun(f"the PINS section of {path} has no end")

    pins = []
    body = text[start.end():start.end() + end.start()]
    for statement in body.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise CannotRun(f"cannot read the pin statement '{' '.join(words[:6])}'")
        if "," in words[1]:
            raise CannotRun(f"pin {words[1]}: a comma in the name cannot go into the file")
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": [[[], None]]}
        position = 2
        while position < len(words):
            word = words[position]
            following = words[position + 1] if position + 1 < len(words) else ""
            if word == "DIRECTION":
                pin["direction"] = following
            elif word == "USE":
                pin["use"] = following
            elif word == "PORT":
                pin["ports"].append([[], None])
            elif word == "LAYER":
                at = position + 2
                while at < len(words) and words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                try:
                    if words[at] != "(" or words[at + 3:at + 5] != [")", "("] or words[at + 7] != ")":
                        raise ValueError
                    x0, y0, x1, y1 = (int(words[at + offset]) for offset in (1, 2, 5, 6))
                except (ValueError, IndexError):
                    raise CannotRun(f"pin {pin['name']}: cannot read its {following} shape")
                pin["ports"][-1][0].append((following, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                position = at + 8
                continue
            elif word in ("POLYGON", "VIA"):
                raise CannotRun(f"pin {pin['name']}: {word} shapes are not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                try:
                    x, y, orient = int(words[position + 2]), int(words[position + 3]), words[position + 5]
                except (ValueError, IndexError):
                    raise CannotRun(f"pin {pin['name']}: cannot read its placement")
                if orient not in ORIENTS:
                    raise CannotRun(f"pin {pin['name']}: unknown orientation {orient}")
                pin["ports"][-1][1] = (x, y, orient)
                position += 6
                continue
            position += 1
        pins.append(pin)
    if len(pins) != int(start.group(1)):
        raise CannotRun(f"{path} announces {start.group(1)} pins and gives {len(pins)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def edge_shapes(die, pins):
    """One row for each stretch of a pin's shapes that lies on a die edge, a shape that touches two edges giving two."""
    x0, y0, x1, y1 = die
    rows = set()
    for pin in pins:
        found = 0
        for shapes, placement in pin["ports"]:
            if not shapes:
                continue
            if placement is None:
                raise CannotRun(f"pin {pin['name']} has shapes but no placement")
            for layer, box in shapes:
                left, bottom, right, top = transform(box, placement[2], placement[0], placement[1])
                if left < x0 or bottom < y0 or right > x1 or top > y1:
                    raise CannotRun(f"pin {pin['name']}: a {layer} shape lies outside the die")
                for edge, on_edge, low, high, fixed in (
                        ("west", left == x0, bottom, top, x0), ("east", right == x1, bottom, top, x1),
                        ("south", bottom == y0, left, right, y0), ("north", top == y1, left, right, y1)):
                    if not on_edge:
                        continue
                    found += 1
                    rows.add((pin["name"], pin["direction"], pin["use"], edge, layer, low, high, fixed))
        if not found:
            raise CannotRun(f"pin {pin['name']} has no shape on the die edge")
    return rows


def order_rows(rows, units):
    """Rows by edge and layer, numbered along the edge from the south or the west."""
    groups = {}
    for row in rows:
        groups.setdefault((row[3], row[4]), []).append(row)
    ordered = []
    for edge in EDGES:
        for layer in sorted(layer for group_edge, layer in groups if group_edge == edge):
            along = sorted(groups[(edge, layer)], key=lambda row: (row[5], row[6], row[0]))
            for index, row in enumerate(along):
                name, direction, use, _, _, low, high, fixed = row
                if index and low < along[index - 1][6] and name != along[index - 1][0]:
                    raise CannotRun(f"pins {along[index - 1][0]} and {name} overlap on the {edge} edge on {layer}")
                middle = (low + high) / 2
                x, y = (fixed, middle) if edge in ("west", "east") else (middle, fixed)
                ordered.append([name, direction.lower(), use.lower(), edge, layer, f"{x / units:.4f}",
                                f"{y / units:.4f}", f"{(high - low) / units:.4f}", str(index)])
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        if die[0] != 0 or die[1] != 0:
            raise CannotRun(f"the die of {args.def_file} does not start at the origin")
        rows = order_rows(edge_shapes(die, pins), units)
    except CannotRun as error:
        print(f"pin order: cannot run: {error}")
        return 1

    with open(args.out, "w") as stream:
        stream.write(",".join(COLUMNS) + "\n")
        for row in rows:
            stream.write(",".join(row) + "\n")
    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    print(f"pin order: {len(pins)} pins, {len(rows)} edge shapes "
          f"({', '.join(f'{edge} {counts.get(edge, 0)}' for edge in EDGES)}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
