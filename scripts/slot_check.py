#!/usr/bin/env python3
"""Writes the slot of a released layout (die outline and pin order) or checks a layout's final DEF against it."""

import argparse
import sys

from pin_order import COLUMNS, CannotRun, edge_shapes, order_rows, read_pins


def slot_of(def_file):
    units, die, pins = read_pins(def_file)
    if die[0] != 0 or die[1] != 0:
        raise CannotRun(f"the die of {def_file} does not start at the origin")
    outline = ["die", f"{die[2] / units:.4f}", f"{die[3] / units:.4f}"]
    return outline, order_rows(edge_shapes(die, pins), units)


def read_slot(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    lines = [line for line in lines if line and not line.startswith("#")]
    if len(lines) < 3 or not lines[0].startswith("die,") or lines[1].split(",") != COLUMNS:
        raise CannotRun(f"{path} does not give a die line and the header {','.join(COLUMNS)}")
    outline = lines[0].split(",")
    rows = [line.split(",") for line in lines[2:]]
    for number, row in enumerate(rows, 3):
        if len(row) != len(COLUMNS):
            raise CannotRun(f"{path}: cannot read pin row {number} '{','.join(row)}'")
    return outline, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--write", help="slot file to write")
    parser.add_argument("--label", default="", help="the layout named in a written file's first line")
    parser.add_argument("--check", help="committed slot file to compare with")
    args = parser.parse_args()
    if bool(args.write) == bool(args.check):
        print("FAIL slot: give either --write or --check")
        return 2

    try:
        outline, rows = slot_of(args.def_file)
        if args.check:
            slot_outline, slot_rows = read_slot(args.check)
    except CannotRun as error:
        print(f"FAIL slot: cannot run: {error}")
        return 2

    if args.write:
        with open(args.write, "w") as stream:
            stream.write(f"# written by scripts/slot_check.py from the final DEF of {args.label}\n")
            stream.write("# die width and height in um, then the pin order along each edge\n")
            stream.write(",".join(outline) + "\n")
            stream.write(",".join(COLUMNS) + "\n")
            for row in rows:
                stream.write(",".join(row) + "\n")
        print(f"slot: die {outline[1]} x {outline[2]} um, {len(rows)} edge shapes in {args.write}")
        return 0

    if outline != slot_outline:
        print(f"FAIL slot: die {outline[1]} x {outline[2]} um in {args.def_file}, "
              f"{slot_outline[1]} x {slot_outline[2]} um in {args.check}")
        return 1
    for index, (row, slot_row) in enumerate(zip(rows, slot_rows)):
        if row != slot_row:
            print(f"  slot:   {','.join(slot_row)}")
            print(f"  layout: {','.join(row)}")
            print(f"FAIL slot: pin order differs at edge shape {index + 1} ({slot_row[0]} in the slot)")
            return 1
    if len(rows) != len(slot_rows):
        print(f"FAIL slot: {len(rows)} edge shapes in {args.def_file}, {len(slot_rows)} in {args.check}")
        return 1
    signals = sum(1 for row in rows if row[2] == "signal")
    print(f"PASS slot: die {outline[1]} x {outline[2]} um and {len(rows)} edge shapes ({signals} signal pins) "
          f"as in {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
