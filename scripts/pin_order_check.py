#!/usr/bin/env python3
"""Holds the pin order file of the flow-hash revision to the base revision's, byte for byte."""

import argparse
import sys

COLUMNS = ["pin", "direction", "use", "edge", "layer", "x_um", "y_um", "width_um", "order"]
EDGES = {"west", "east", "north", "south"}


class CannotRun(Exception):
    pass


def read_rows(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    try:
        lines = data.decode("ascii").split("\n")
    except UnicodeDecodeError:
        raise CannotRun(f"{path} is not plain ASCII")
    if lines[-1] != "":
        raise CannotRun(f"{path} does not end with a newline")
    lines = lines[:-1]
    if not lines or lines[0].split(",") != COLUMNS:
        raise CannotRun(f"{path} does not start with the header {','.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != len(COLUMNS) or not fields[0] or fields[3] not in EDGES:
                raise ValueError
            for value in fields[5:8]:
                float(value)
            int(fields[8])
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        rows.append((number, fields))
    if not rows:
        raise CannotRun(f"{path} lists no pin")
    return data, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    args = parser.parse_args()

    try:
        base_data, base_rows = read_rows(args.base)
        other_data, other_rows = read_rows(args.other)
    except CannotRun as error:
        print(f"FAIL pin order check: cannot run: {error}")
        return 2

    if base_data == other_data:
        signals = sum(1 for _, fields in base_rows if fields[2] == "signal")
        print(f"PASS pin order check: {len(base_rows)} edge shapes, {signals} of them signal pins, identical in "
              f"{args.base} and {args.other}")
        return 0

    for (number, base), (_, other) in zip(base_rows, other_rows):
        if base != other:
            print(f"  base:  {','.join(base)}")
            print(f"  other: {','.join(other)}")
            if base[0] == other[0]:
                print(f"FAIL pin order check: first difference at pin {base[0]}, line {number}")
            else:
                print(f"FAIL pin order check: first difference at line {number}, pin {base[0]} in {args.base} "
                      f"and {other[0]} in {args.other}")
            return 1
    if len(base_rows) != len(other_rows):
        longer, name = (base_rows, "base") if len(base_rows) > len(other_rows) else (other_rows, "other")
        extra = longer[min(len(base_rows), len(other_rows))][1][0]
        print(f"FAIL pin order check: {len(base_rows)} rows against {len(other_rows)}, the first extra row of the "
              f"{name} file is pin {extra}")
        return 1
    print("FAIL pin order check: the files differ in bytes but not in any row")
    return 1


if __name__ == "__main__":
    sys.exit(main())
