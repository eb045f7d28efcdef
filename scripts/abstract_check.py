#!/usr/bin/env python3
"""Holds the LEF abstract and the routed DEF to the routing that the chip may use over the tile: the M7 tracks
reserved for its lookup bus, and on M4 and M5 the access to the signal pins."""

import argparse
import re
import sys

import layout_files
from layout_files import CannotRun

LAYER = "M7"
SHARE = 1.0 / 3.0
CLOSED_LAYERS = ["M1", "M2", "M3", "M6"]
PIN_LAYERS = ["M4", "M5"]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", LAYER]
SETTINGS = ["m7_pitch", "m7_offset", "m7_group_tracks", "m7_reserved_tracks", "tech_lef"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def transform(box, orient, x=0, y=0):
    """A box turned by a DEF orientation about the origin, then moved to x, y."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for px, py in corners:
        px, py = {
            "N": (px, py), "S": (-px, -py), "W": (-py, px), "E": (py, -px),
            "FN": (-px, py), "FS": (px, -py), "FW": (py, px), "FE": (-py, -px),
        }[orient]
        turned.append((px, py))
    (ax, ay), (bx, by) = turned
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 0 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 0


# reservation geometry
class Reservation:
    def __init__(self, pitch, offset, group_tracks, reserved_tracks, die):
        if pitch <= 0 or group_tracks <= 0 or not 0 < reserved_tracks < group_tracks:
            raise CannotRun(f"no reservation with pitch {pitch}, {reserved_tracks} of {group_tracks} tracks")
        self.die = die
        self.pitch = pitch
        self.group = group_tracks * pitch
        self.width = reserved_tracks * pitch
        self.groups = []
        start = offset - pitch // 2
        while start < die[2]:
            left, right = max(start, die[0]), min(start + self.width, die[2])
            if right > left:
                self.groups.append((left, right))
            start += self.group
        self.open = []
        x = die[0]
        for left, right in self.groups:
            if left > x:
                self.open.append((x, left))
            x = right
        if x < die[2]:
            self.open.append((x, die[2]))
        centres = range(offset, die[2], pitch)
        self.tracks = sum(1 for centre in centres if centre >= die[0])
        self.reserved = sum(1 for centre in centres
                            if centre >= die[0] and any(left <= centre < right for left, right in self.groups))

    def box(self, group):
        return (group[0], self.die[1], group[1], self.die[3])

    def hits(self, box):
        return [group for group in self.groups if overlap(box, self.box(group))]


# LEF
def read_tech(path, units):
    """Default wire widths, minimum spacings and fixed via shapes of the kit's technology LEF, in DEF units."""
    widths, spacings, vias = {}, {}, {}
    layer = via = shape_layer = rule = None
    for line in layout_files.open_text(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "VIARULE" and len(words) > 1:
            rule = words[1]
        elif rule:
            if words[0] == "END" and len(words) > 1 and words[1] == rule:
                rule = None
        elif words[0] == "LAYER" and via is None and len(words) > 1 and ";" not in line:
            layer = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and len(words) > 1 and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif layer and words[0] == "SPACING" and len(words) == 2 and layer not in spacings:
            spacings[layer] = round(float(words[1]) * units)
        elif words[0] == "VIA" and len(words) > 1:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = shape_layer = None
        elif via and words[0] == "LAYER":
            shape_layer = words[1]
        elif via and words[0] == "RECT":
            values = [round(float(value) * units) for value in words[1:5]]
            vias[via].append((shape_layer, (min(values[0], values[2]), min(values[1], values[3]),
                                            max(values[0], values[2]), max(values[1], values[3]))))
        elif via and words[0] == "POLYGON":
            raise CannotRun(f"{path}: via {via} is not made of rectangles")
    if LAYER not in widths:
        raise CannotRun(f"{path} gives no width for {LAYER}")
    for name in PIN_LAYERS:
        if not spacings.get(name):
            raise CannotRun(f"{path} gives no minimum spacing for {name}")
    return widths, spacings, vias


def read_abstract(path, name, units):
    """Size, obstructions on M1 to M7 by layer, and pin shapes with their pin, use and layer, of one macro of a
    LEF, in DEF units."""
    macros = {}
    macro = pin = None
    section = layer = None
    for number, line in enumerate(layout_files.open_text(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = {"name": words[1], "size": None, "obs": {}, "pins": [], "class": ""}
            macros[words[1]] = macro
            continue
        if macro is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        elif words[0] == "PIN" and len(words) > 1 and section is None:
            pin = {"name": words[1], "use": "SIGNAL"}
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif pin and words[0] == "USE" and section is None:
            pin["use"] = words[1]
        elif words[0] == "CLASS" and section is None and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise CannotRun(f"{path}:{number}: cannot read SIZE")
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "PORT":
            section, layer = "pins", None
        elif words[0] == "END" and len(words) == 1:
            section = layer = None
        elif section and words[0] == "LAYER":
            layer = words[1]
        elif section and layer in ROUTING_LAYERS and words[0] == "RECT":
            values = [word for word in words[1:] if word not in ("MASK", ";")]
            if words[1] == "MASK":
                values = values[1:]
            try:
                x0, y0, x1, y1 = (round(float(value) * units) for value in values[:4])
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read the rectangle")
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
            elif pin is None:
                raise CannotRun(f"{path}:{number}: a port outside a pin")
            else:
                macro["pins"].append((pin["name"], pin["use"], layer, box))
        elif section and layer in ROUTING_LAYERS and words[0] in ("POLYGON", "VIA"):
            raise CannotRun(f"{path}:{number}: {words[0]} on {layer} is not read")
    if name:
        if name not in macros:
            raise CannotRun(f"{path} has no macro {name}")
        macro = macros[name]
    else:
        blocks = [macro for macro in macros.values() if macro["class"] == "BLOCK"]
        if len(blocks) != 1:
            raise CannotRun(f"{path} has {len(blocks)} block macros, name one with --macro")
        macro = blocks[0]
    if macro["size"] is None:
        raise CannotRun(f"{path}: macro {macro['name']} has no SIZE")
    return macro


def uncovered(part, boxes):
    """Area of a rectangle that no box covers, and one point of it."""
    x0, y0, x1, y1 = part
    clipped = [(max(box[0], x0), max(box[1], y0), min(box[2], x1), min(box[3], y1)) for box in boxes]
    clipped = sorted(box for box in clipped if box[2] > box[0] and box[3] > box[1])
    edges = sorted({x0, x1, *(box[0] for box in clipped), *(box[2] for box in clipped)})
    area = 0
    where = None
    active = []
    waiting = 0
    for left, right in zip(edges, edges[1:]):
        while waiting < len(clipped) and clipped[waiting][0] <= left:
            active.append(clipped[waiting])
            waiting += 1
        active = [box for box in active if box[2] > left]
        spans = sorted((box[1], box[3]) for box in active)
        y = y0
        for bottom, top in spans:
            if bottom > y:
                area += (right - left) * (bottom - y)
                where = where or (left, y)
            y = max(y, top)
        if y < y1:
            area += (right - left) * (y1 - y)
            where = where or (left, y)
    return area, where


# DEF
class Shapes:
    def __init__(self, vias):
        self.vias = vias
        self.found = {"wire": [], "special wire": [], "via": [], "pin": []}

    def via(self, kind, name, x, y, orient="N", owner=""):
        if name not in self.vias:
            raise CannotRun(f"via {name} of {owner} is defined neither in the DEF nor in the technology LEF")
        for layer, box in self.vias[name]:
            if layer == LAYER:
                self.found[kind].append((owner, f"via {name}", transform(box, orient, x, y)))

    def segment(self, kind, owner, layer, width, start, end):
        if layer != LAYER or width <= 0:
            return
        (ax, ay, a_ext), (bx, by, b_ext) = start, end
        half = width / 2
        if ax == bx:
            low, high = (ay - a_ext, by + b_ext) if ay <= by else (by - b_ext, ay + a_ext)
            box = (ax - half, low, ax + half, high)
        elif ay == by:
            low, high = (ax - a_ext, bx + b_ext) if ax <= bx else (bx - b_ext, ax + a_ext)
            box = (low, ay - half, high, ay + half)
        else:
            raise CannotRun(f"net {owner} has a diagonal {layer} segment")
        self.found[kind].append((owner, f"{layer} wire", box))


def def_vias(text, units):
    vias = {}
    for chunk in text.split(";"):
        words = chunk.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        fields = {}
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise CannotRun(f"DEF via {name}: cannot read {words[position]}")
            key = words[position + 1]
            if key == "RECT":
                layer = words[position + 2]
                x0, y0, x1, y1 = (int(words[position + offset]) for offset in (4, 5, 8, 9))
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                position += 11
            elif key == "POLYGON":
                layer = words[position + 2]
                end = words.index("+", position + 2) if "+" in words[position + 2:] else len(words)
                values = [int(word) for word in words[position + 3:end] if word not in ("(", ")", "MASK")]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                position = end
            else:
                end = position + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                fields[key] = words[position + 2:end]
                position = end
        if "VIARULE" in fields:
            try:
                bottom, _, top = fields["LAYERS"]
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                rows, columns = (int(value) for value in fields["ROWCOL"])
                enclosure = [int(value) for value in fields["ENCLOSURE"]]
                origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
                offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            except (KeyError, ValueError):
                raise CannotRun(f"DEF via {name}: cannot read its rule parameters")
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offsets[0:2]),
                                              (top, enclosure[2:4], offsets[2:4])):
                cx, cy = origin[0] + ox, origin[1] + oy
                shapes.append((layer, (cx - width / 2 - ex, cy - height / 2 - ey,
                                       cx + width / 2 + ex, cy + height / 2 + ey)))
        vias[name] = shapes
    return vias


def point(words, position, last):
    """A routing point ( x y [ext] ) at words[position], with * for the last point's coordinate."""
    end = words.index(")", position)
    values = words[position + 1:end]
    if len(values) not in (2, 3):
        raise CannotRun(f"cannot read the point {' '.join(words[position:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y, ext), end + 1


def routed(words, position, shapes, owner, special, widths):
    """Reads one wiring statement from its first layer name up to the next net attribute."""
    kind = "special wire" if special else "wire"
    while True:
        layer = words[position]
        position += 1
        if special:
            width = int(words[position])
            position += 1
        else:
            width = widths.get(layer)
            if width is None:
                raise CannotRun(f"net {owner}: no width for {layer}")
            if words[position] == "TAPER":
                position += 1
            elif words[position] == "TAPERRULE":
                position += 2
        last = None
        while position < len(words):
            word = words[position]
            if word == "+" and special and words[position + 1] in ("SHAPE", "MASK", "STYLE"):
                if words[position + 1] == "STYLE":
                    raise CannotRun(f"net {owner}: wire styles are not read")
                position += 3
            elif word in ("NEW", "+"):
                break
            elif word == "STYLE":
                raise CannotRun(f"net {owner}: wire styles are not read")
            elif word == "MASK":
                position += 2
            elif word == "(":
                here, position = point(words, position, last)
                default = 0 if special else width // 2
                here = (here[0], here[1], default if here[2] is None else here[2])
                if last is not None:
                    shapes.segment(kind, owner, layer, width, last, here)
                last = here
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(words[position + offset]) for offset in (2, 3, 4, 5))
                if layer == LAYER:
                    shapes.found[kind].append((owner, f"{layer} patch", (last[0] + min(dx0, dx1),
                        last[1] + min(dy0, dy1), last[0] + max(dx0, dx1), last[1] + max(dy0, dy1))))
                position += 7
            elif word == "VIRTUAL":
                here, position = point(words, position + 1, last)
                last = (here[0], here[1], 0 if special else width // 2)
            else:
                if last is None:
                    raise CannotRun(f"net {owner}: via {word} before any point")
                orient = "N"
                position += 1
                if position < len(words) and words[position] in ORIENTS:
                    orient = words[position]
                    position += 1
                if special and position < len(words) and words[position] == "DO":
                    count_x, count_y = int(words[position + 1]), int(words[position + 3])
                    step_x, step_y = int(words[position + 5]), int(words[position + 6])
                    for column in range(count_x):
                        for row in range(count_y):
                            shapes.via("via", word, last[0] + column * step_x, last[1] + row * step_y,
                                       orient, owner)
                    position += 7
                else:
                    shapes.via("via", word, last[0], last[1], orient, owner)
        if position < len(words) and words[position] == "NEW":
            position += 1
            continue
        return position


def read_nets(text, shapes, special, widths, m7_vias, rules):
    for chunk in text.split(";"):
        if "#" in chunk:
            chunk = re.sub(r"(?m)#.*$", "", chunk)
        if f" {LAYER} " not in chunk and not any(name in chunk for name in m7_vias):
            continue
        words = chunk.split()
        if len(words) < 2 or words[0] != "-":
            continue
        owner = words[1]
        net_widths = widths
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            if rule not in rules:
                raise CannotRun(f"net {owner}: rule {rule} is not in the DEF")
            net_widths = rules[rule]
        position = 2
        while position < len(words):
            if words[position] == "+" and position + 1 < len(words):
                key = words[position + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    position += 2 + (key == "SHIELD")
                    position = routed(words, position, shapes, owner, special, net_widths)
                    continue
                if special and key == "RECT" and words[position + 2] == LAYER:
                    x0, y0, x1, y1 = (int(words[position + offset]) for offset in (4, 5, 8, 9))
                    shapes.found["special wire"].append((owner, f"{LAYER} rectangle",
                                                         (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif special and key == "POLYGON" and words[position + 2] == LAYER:
                    raise CannotRun(f"net {owner}: {LAYER} polygons are not read")
                elif special and key == "VIA":
                    name = words[position + 2]
                    at = position + 3
                    orient = "N"
                    if words[at] in ORIENTS:
                        orient = words[at]
                        at += 1
                    while at < len(words) and words[at] == "(":
                        here, at = point(words, at, None)
                        shapes.via("via", name, here[0], here[1], orient, owner)
            position += 1


def read_pins(text, shapes):
    for chunk in text.split(";"):
        words = chunk.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        ports = [[[], None]]
        position = 2
        while position < len(words):
            word = words[position]
            if word == "PORT":
                ports.append([[], None])
            elif word == "LAYER":
                layer = words[position + 1]
                at = position + 2
                while words[at] != "(":
                    at += 1
                x0, y0, x1, y1 = (int(words[at + offset]) for offset in (1, 2, 5, 6))
                ports[-1][0].append(("box", layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                position = at + 8
                continue
            elif word == "POLYGON" and words[position + 1] == LAYER:
                raise CannotRun(f"pin {name}: {LAYER} polygons are not read")
            elif word == "VIA":
                via = words[position + 1]
                x, y = int(words[position + 3]), int(words[position + 4])
                ports[-1][0].append(("via", via, (x, y)))
            elif word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                ports[-1][1] = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
            position += 1
        for port_shapes, placement in ports:
            if not port_shapes:
                continue
            if placement is None:
                raise CannotRun(f"pin {name} has shapes but no placement")
            x, y, orient = placement
            for kind, what, where in port_shapes:
                if kind == "box" and what == LAYER:
                    shapes.found["pin"].append((name, f"{LAYER} pin", transform(where, orient, x, y)))
                elif kind == "via":
                    for layer, box in shapes.vias.get(what, []):
                        if layer == LAYER:
                            moved = transform(box, "N", *where)
                            shapes.found["pin"].append((name, f"pin via {what}", transform(moved, orient, x, y)))


def section(text, name):
    start = re.search(rf"(?m)^\s*{name}\s+\d+\s*;", text)
    if not start:
        return ""
    end = text.find(f"END {name}", start.end())
    if end < 0:
        raise CannotRun(f"the DEF's {name} section has no end")
    return text[start.end():end]


def read_design(path, widths, tech_vias):
    text = layout_files.open_text(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or no rectangular DIEAREA")
    units = int(units.group(1))
    die = tuple(int(value) for value in die.groups())
    vias = dict(tech_vias)
    vias.update(def_vias(section(text, "VIAS"), units))
    shapes = Shapes(vias)
    m7_vias = [name for name, parts in vias.items() if any(layer == LAYER for layer, _ in parts)]
    blockages = []
    for chunk in section(text, "BLOCKAGES").split(";"):
        words = chunk.split()
        if words[:3] != ["-", "LAYER", LAYER]:
            continue
        for position, word in enumerate(words):
            if word == "RECT":
                x0, y0, x1, y1 = (int(words[position + offset]) for offset in (2, 3, 6, 7))
                blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif word == "POLYGON":
                raise CannotRun(f"{LAYER} blockage polygons are not read")
    rules = {}
    for chunk in section(text, "NONDEFAULTRULES").split(";"):
        words = chunk.split()
        if len(words) < 2 or words[0] != "-":
            continue
        rules[words[1]] = dict(widths)
        for position, word in enumerate(words):
            if word == "LAYER" and words[position + 2] == "WIDTH":
                rules[words[1]][words[position + 1]] = int(words[position + 3])
    read_pins(section(text, "PINS"), shapes)
    read_nets(section(text, "SPECIALNETS"), shapes, True, widths, m7_vias, rules)
    read_nets(section(text, "NETS"), shapes, False, widths, m7_vias, rules)
    return units, die, shapes, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the tile")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the tile")
    parser.add_argument("--settings", help="flow settings with the reservation geometry")
    parser.add_argument("--tech", help="technology LEF, by default the one the settings name")
    parser.add_argument("--macro", help="macro of the abstract, by default its one block macro")
    parser.add_argument("--pitch", type=float, help="M7 track pitch, um")
    parser.add_argument("--offset", type=float, help="first M7 track, um")
    parser.add_argument("--group-tracks", type=int)
    parser.add_argument("--reserved-tracks", type=int)
    args = parser.parse_args()

    try:
        settings = {}
        if args.settings:
            settings = layout_files.read_settings(args.settings, SETTINGS, layout_files.platform_dir())
        geometry = {}
        for name, option in (("m7_pitch", args.pitch), ("m7_offset", args.offset),
                             ("m7_group_tracks", args.group_tracks), ("m7_reserved_tracks", args.reserved_tracks)):
            value = option if option is not None else settings.get(name)
            if value is None:
                raise CannotRun(f"no value for {name}: give --settings or the option")
            geometry[name] = float(value)
        tech = args.tech or settings.get("tech_lef")
        if not tech:
            raise CannotRun("no technology LEF: give --tech or --settings")

        with layout_files.open_text(args.def_file) as stream:
            head = stream.read(4096)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
        if not units:
            raise CannotRun(f"{args.def_file} gives no UNITS at its head")
        units = int(units.group(1))
        widths, spacings, tech_vias = read_tech(tech, units)
        units, die, shapes, blockages = read_design(args.def_file, widths, tech_vias)
        macro = read_abstract(args.lef, args.macro, units)
        reservation = Reservation(round(geometry["m7_pitch"] * units), round(geometry["m7_offset"] * units),
                                  int(geometry["m7_group_tracks"]), int(geometry["m7_reserved_tracks"]), die)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"FAIL abstract check: cannot run: {error}")
        return 1

    um = lambda value: value / units
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    share = reservation.reserved / reservation.tracks
    print(f"die {um(width):.3f} x {um(height):.3f} um, {LAYER} groups of {um(reservation.width):.3f} um "
          f"every {um(reservation.group):.3f} um: {len(reservation.groups)} reserved, {len(reservation.open)} open")
    print(f"{LAYER} tracks: {reservation.reserved} of {reservation.tracks} reserved, {100 * share:.2f}%")

    # reserved share
    # the reservation comes in whole groups, so a third is met within half a group's tracks
    tolerance = geometry["m7_reserved_tracks"] / 2
    if abs(reservation.reserved - reservation.tracks * SHARE) > tolerance:
        faults.append(f"reserved share: {reservation.reserved} of {reservation.tracks} {LAYER} tracks, "
                      f"a third is {reservation.tracks * SHARE:.0f} within {tolerance:.0f}")

    # layout against its own blockages
    expected = sorted(reservation.box(group) for group in reservation.groups)
    if sorted(blockages) != expected:
        faults.append(f"DEF blockages: {len(blockages)} {LAYER} blockages do not match the "
                      f"{len(expected)} reserved groups")

    # abstract
    if macro["size"] != (width, height):
        faults.append(f"abstract size {um(macro['size'][0]):.3f} x {um(macro['size'][1]):.3f} um "
                      f"differs from the DEF die")
    m7_obstructions = macro["obs"].get(LAYER, [])
    m7_pins = [box for _, _, layer, box in macro["pins"] if layer == LAYER]
    print(f"abstract {macro['name']}: {len(m7_obstructions)} {LAYER} obstructions, {len(m7_pins)} {LAYER} pin shapes")
    for box in m7_obstructions:
        for group in reservation.hits(box):
            faults.append(f"abstract obstruction {um(box[0]):.3f} {um(box[1]):.3f} {um(box[2]):.3f} "
                          f"{um(box[3]):.3f} lies on the group at {um(group[0]):.3f}-{um(group[1]):.3f} um")
    for box in m7_pins:
        for group in reservation.hits(box):
            faults.append(f"abstract pin shape {um(box[0]):.3f} {um(box[1]):.3f} {um(box[2]):.3f} "
                          f"{um(box[3]):.3f} lies on the group at {um(group[0]):.3f}-{um(group[1]):.3f} um")
    open_area = 0
    for left, right in reservation.open:
        part = (left, die[1], right, die[3])
        open_area += (right - left) * height
        area, where = uncovered(part, m7_obstructions)
        if area:
            faults.append(f"open {LAYER} at {um(left):.3f}-{um(right):.3f} um: {um(um(area)):.3f} um2 without "
                          f"obstruction, first at ({um(where[0]):.3f}, {um(where[1]):.3f})")
    print(f"open {LAYER}: {um(um(open_area)):.1f} um2 in {len(reservation.open)} parts")

    # layers below M7
    whole = (0, 0, width, height)
    die_area = width * height
    for layer in CLOSED_LAYERS:
        area, where = uncovered(whole, macro["obs"].get(layer, []))
        print(f"{layer}: {100 * (1 - area / die_area):.2f}% of the die obstructed")
        if area:
            faults.append(f"{layer}: {um(um(area)):.3f} um2 of the die without obstruction, first at "
                          f"({um(where[0]):.3f}, {um(where[1]):.3f})")
    signal_pins = [(name, layer, box) for name, use, layer, box in macro["pins"] if use not in ("POWER", "GROUND")]
    for layer in PIN_LAYERS:
        spacing = spacings[layer]
        cutouts = [(max(box[0] - spacing, 0), max(box[1] - spacing, 0), min(box[2] + spacing, width),
                    min(box[3] + spacing, height)) for _, pin_layer, box in signal_pins if pin_layer == layer]
        obstructions = macro["obs"].get(layer, [])
        area, where = uncovered(whole, obstructions + cutouts)
        cutout_area = die_area - uncovered(whole, cutouts)[0]
        print(f"{layer}: {100 * (1 - area / (die_area - cutout_area)):.2f}% of the die outside {len(cutouts)} pin "
              f"cut-outs of {um(spacing):.3f} um obstructed")
        if area:
            faults.append(f"{layer}: {um(um(area)):.3f} um2 outside the pin cut-outs without obstruction, first at "
                          f"({um(where[0]):.3f}, {um(where[1]):.3f})")
        intruders = [(box, cutout) for box in obstructions for cutout in cutouts if overlap(box, cutout)]
        if intruders:
            box, cutout = intruders[0]
            faults.append(f"{layer}: {len(intruders)} overlaps of obstructions with pin cut-outs, first "
                          f"{um(box[0]):.3f} {um(box[1]):.3f} {um(box[2]):.3f} {um(box[3]):.3f} in the cut-out "
                          f"{um(cutout[0]):.3f} {um(cutout[1]):.3f} {um(cutout[2]):.3f} {um(cutout[3]):.3f}")

    # pin access from the die edge
    inside = []
    covered = []
    for name, layer, box in signal_pins:
        if box[0] != 0 and box[1] != 0 and box[2] != width and box[3] != height:
            inside.append(name)
        if any(overlap(box, obstruction) for obstruction in macro["obs"].get(layer, [])):
            covered.append(f"{name} ({layer})")
    print(f"signal pin shapes: {len(signal_pins)}, {len(inside)} off the die edge, {len(covered)} under an "
          f"obstruction")
    if inside:
        faults.append(f"{len(inside)} signal pin shapes without an edge on the die edge: {', '.join(inside[:5])}")
    if covered:
        faults.append(f"{len(covered)} signal pin shapes under an obstruction of their layer: {', '.join(covered[:5])}")

    # routed layout
    for kind, found in shapes.found.items():
        inside = 0
        for owner, what, box in found:
            groups = reservation.hits(box)
            if groups:
                inside += 1
                faults.append(f"DEF {kind} of {owner} ({what}) at {um(box[0]):.3f} {um(box[1]):.3f} "
                              f"{um(box[2]):.3f} {um(box[3]):.3f} lies on the group at "
                              f"{um(groups[0][0]):.3f}-{um(groups[0][1]):.3f} um")
        print(f"DEF {LAYER} {kind} shapes: {len(found)}, {inside} on reserved tracks")

    for fault in faults:
        print(f"  FAIL {fault}")
    if faults:
        print(f"FAIL abstract check: {len(faults)} faults")
        return 1
    print(f"PASS abstract check: {len(reservation.groups)} groups free in the abstract and the layout, M1 to M6 "
          f"obstructed outside {len(signal_pins)} pin cut-outs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
