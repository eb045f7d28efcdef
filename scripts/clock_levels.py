#!/usr/bin/env python3
"""Compare the clock trees written by scripts/clock_levels.tcl, level by level."""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

SINK_FIELDS = ["pin", "kind", "master", "buffers", "gates", "below_gate", "x", "y", "arrival",
               "driver", "driver_master", "net_fanout", "net_span"]
CELL_FIELDS = ["cell", "master", "kind", "level", "buffers", "gates", "below_gate", "x", "y",
               "input_arrival", "fanout", "sinks", "net_span", "parent"]
NUMBERS = {"buffers", "gates", "below_gate", "x", "y", "arrival", "net_fanout", "net_span",
           "level", "input_arrival", "fanout", "sinks"}

# a single-fanout buffer on a net shorter than this only adds delay
PADDING_SPAN = 5.0


class LevelsError(Exception):
    pass


def read_table(path, fields):
    if not path.is_file():
        raise LevelsError(f"{path} does not exist")
    rows = []
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != fields:
            raise LevelsError(f"{path}: unexpected header {header}")
        for number, values in enumerate(reader, start=2):
            if len(values) != len(fields):
                raise LevelsError(f"{path}:{number}: {len(values)} fields, expected {len(fields)}")
            row = dict(zip(fields, values))
            for name in NUMBERS & row.keys():
                try:
                    row[name] = float(row[name])
                except ValueError:
                    raise LevelsError(f"{path}:{number}: {name} is not a number ({row[name]!r})")
            rows.append(row)
    if not rows:
        raise LevelsError(f"{path} has no rows")
    return rows


def unit_of(pin):
    parts = pin.replace("\\", "").rsplit("/", 1)[0].split(".")
    if len(parts) < 2:
        return "top"
    if parts[0].startswith("g_engine") and len(parts) > 3:
        return ".".join(parts[:3])
    return parts[0]


class Tree:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.sinks = read_table(self.folder / "sinks.csv", SINK_FIELDS)
        self.cells = read_table(self.folder / "cells.csv", CELL_FIELDS)
        self.by_name = {cell["cell"]: cell for cell in self.cells}
        source = self.folder / "source.txt"
        self.source = source.read_text().strip().replace("\n", "; ") if source.is_file() else "unknown"
        for cell in self.cells:
            cell["padding"] = (cell["kind"] == "buffer" and cell["fanout"] == 1
                               and cell["net_span"] < PADDING_SPAN)
        self.flops = [sink for sink in self.sinks if sink["kind"] == "flop"]
        if not self.flops:
            raise LevelsError(f"{self.folder}: no register sinks")

    def padding_above(self, name):
        count = 0
        seen = 0
        while name in self.by_name:
            cell = self.by_name[name]
            count += cell["padding"]
            name = cell["parent"]
            seen += 1
            if seen > 256:
                raise LevelsError(f"{self.folder}: loop in the tree at {name}")
        return count


def spread(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else "-"


def mean(values):
    return f"{statistics.fmean(values):.1f}" if values else "-"


def print_table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))


def compare(trees, labels):
    print("sources:")
    for label, tree in zip(labels, trees):
        print(f"  {label}: {tree.source}")

    # registers by depth
    depths = sorted({int(s["buffers"] + s["gates"]) for tree in trees for s in tree.flops})
    rows = []
    for depth in depths:
        row = [depth]
        for tree in trees:
            group = [s["arrival"] for s in tree.flops if s["buffers"] + s["gates"] == depth]
            row += [len(group), mean(group)]
        rows.append(row)
    header = ["cells from port"] + [f"{label} {item}" for label in labels for item in ("registers", "mean ps")]
    print_table("registers by tree cells between the clock port and the pin (buffers and gates)", header, rows)

    # buffers by level
    levels = sorted({int(c["level"]) for tree in trees for c in tree.cells if c["kind"] == "buffer"})
    rows = []
    for level in levels:
        row = [level]
        for tree in trees:
            group = [c for c in tree.cells if c["kind"] == "buffer" and c["level"] == level]
            masters = Counter(re.sub(r"_ASAP7.*", "", c["master"]).replace("BUF", "") for c in group)
            row += [len(group), sum(c["padding"] for c in group),
                    " ".join(f"{name}:{count}" for name, count in masters.most_common()) or "-",
                    mean([c["fanout"] for c in group]), mean([c["input_arrival"] for c in group])]
        rows.append(row)
    header = ["level"] + [f"{label} {item}" for label in labels
                          for item in ("buffers", "single", "cells", "fanout", "input ps")]
    print_table(f"buffers by level (single: fanout 1 on a net under {PADDING_SPAN:.0f} um)", header, rows)

    # gates, macros and leaf nets
    rows = []
    for label, tree in zip(labels, trees):
        gates = [s for s in tree.sinks if s["kind"] == "gate"]
        macros = [s for s in tree.sinks if s["kind"] == "macro"]
        leaves = {s["driver"]: s["net_fanout"] for s in tree.flops}
        fanouts = sorted(leaves.values())
        rows.append([label, len(tree.flops), spread([s["arrival"] for s in tree.flops]),
                     len(gates), spread([s["buffers"] for s in gates]), spread([s["arrival"] for s in gates]),
                     len(macros), spread([s["arrival"] for s in macros]),
                     len(leaves), f"{statistics.median(fanouts):.0f}", f"{fanouts[-1]:.0f}",
                     sum(c["padding"] for c in tree.cells),
                     sum(1 for c in tree.cells if c["kind"] == "buffer")])
    header = ["tree", "registers", "arrival ps", "gates", "buffers above gate", "gate ps",
              "macro pins", "macro ps", "leaf nets", "median fanout", "largest fanout",
              "single", "buffers"]
    print_table("sinks and leaves", header, rows)

    # units
    units = sorted({unit_of(s["pin"]) for tree in trees for s in tree.flops})
    rows = []
    for unit in units:
        row = [unit]
        for tree in trees:
            group = [s for s in tree.flops if unit_of(s["pin"]) == unit]
            if not group:
                row += ["-"] * 5
                continue
            xs = [s["x"] for s in group]
            ys = [s["y"] for s in group]
            area = (max(xs) - min(xs)) * (max(ys) - min(ys))
            depth = [int(s["buffers"] + s["gates"]) for s in group]
            row += [len(group), f"{min(depth)}-{max(depth)}", mean([s["arrival"] for s in group]),
                    f"{max(s['arrival'] for s in group):.1f}", f"{area:.0f}"]
        rows.append(row)
    header = ["unit"] + [f"{label} {item}" for label in labels
                         for item in ("registers", "depth", "mean ps", "latest ps", "box um2")]
    print_table("registers by unit", header, rows)

    # delay buffers above the registers
    rows = []
    for label, tree in zip(labels, trees):
        counts = Counter(tree.padding_above(s["driver"]) for s in tree.flops)
        rows.append([label] + [counts.get(number, 0) for number in range(5)] + [sum(v for k, v in counts.items() if k >= 5)])
    print_table("registers by single-fanout buffers on their path", ["tree", "0", "1", "2", "3", "4", "5+"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trees", nargs="+", help="folders written by clock_levels.tcl")
    parser.add_argument("--labels", nargs="+", help="one label for each folder")
    args = parser.parse_args()
    labels = args.labels or [Path(folder).name for folder in args.trees]
    if len(labels) != len(args.trees):
        print("FAIL levels: give one label for each folder")
        return 2
    try:
        trees = [Tree(folder) for folder in args.trees]
    except LevelsError as error:
        print(f"FAIL levels: {error}")
        return 2
    compare(trees, labels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
