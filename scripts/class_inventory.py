#!/usr/bin/env python3
"""Standard-cell area, points of utilization and workload power of one layout by class, as reStructuredText."""

import argparse
import collections
import json
import pathlib
import re
import sys

import layout_files
from area_inventory import check_hold_list, hold_class_order, read_hold_list
from layout_files import CannotRun
from power_inventory import (GROUP_TOLERANCE_MW, MACRO_POWER_FILES, TOLERANCE_MW, kind_of, paragraph,
                             read_instances, read_macro_figures, read_report, table)

AREA_TOLERANCE_UM2 = 0.01

# table rows of the power inventory's classes
ROWS = {
    "clock tree": "clock buffers",
    "clock gates": "clock gates",
    "repair buffers": "repair buffers",
    "flops": "registers",
    "logic": "logic",
    "spare flops": "spare flops",
}

# the report's groups, by table row
GROUPS = {
    "clock_power_mw": ["clock buffers", "clock gates"],
    "sequential_power_mw": ["registers", "spare flops"],
    "combinational_power_mw": ["hold cells", "repair buffers", "logic", "spare gates", "spare ties", "taps and ties",
                               "fillers and decaps"],
    "macro_power_mw": ["memories"],
}


def row_of(kind, cell, macro, hold_classes, instance):
    if kind == "memory":
        return "memories"
    if kind == "hold buffers":
        return f"hold cells, {hold_classes[instance]}"
    if kind == "spare gates and ties":
        return "spare ties" if cell.startswith("TIE") else "spare gates"
    if kind == "taps, fill, decap and tie":
        return "fillers and decaps" if macro.kind == "CORE SPACER" else "taps and ties"
    return ROWS[kind]


def power_corner(run):
    """The corner that the run's power check names, or an empty string."""
    try:
        report = json.loads((run / "report.json").read_text())
        items = report["checks"]["power"]["items"]
    except (OSError, ValueError, KeyError, TypeError):
        return ""
    for item in items if isinstance(items, list) else []:
        match = re.search(r"\bcorner (\S+)", str(item.get("text", "")) if isinstance(item, dict) else "")
        if match:
            return match.group(1)
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings file, which names the LEFs")
    parser.add_argument("--hold-list", required=True,
                        help="cell,class,stage rows of scripts/hold_classes.tcl (HOLD_LIST) for the same layout")
    parser.add_argument("--run", required=True, type=pathlib.Path, help="sign-off run folder of the same layout")
    parser.add_argument("--macro-power", action="append", type=pathlib.Path,
                        help="a sign-off configuration file with a [power] macro_mw table, repeated as needed "
                             "(default: the limits and common files in signoff/)")
    parser.add_argument("--label", default="", help="title of the table")
    args = parser.parse_args()

    try:
        settings = layout_files.read_settings(args.settings, ["tech_lef", "cell_lefs", "macro_lefs"],
                                              layout_files.platform_dir())
        lefs = [settings.get("tech_lef", "")] + [path for key in ("cell_lefs", "macro_lefs")
                                                  for path in layout_files.tcl_list(settings.get(key, ""))]
        macros = layout_files.read_lefs(lefs)
        design = layout_files.read_def(args.def_file, layout_files.read_sites(lefs))
        share, cell_area, core, macro_area, cell_count = layout_files.utilization(design, macros)
        free = core - macro_area
        macro_figures = read_macro_figures(args.macro_power or MACRO_POWER_FILES, [])
        name, figures = read_report(args.run)
        instances = read_instances(args.run)

        # the run must have read this very layout
        placed = {re.sub(r"\\(.)", r"\1", component.name): component.master
                  for component in design.components.values()}
        if len(placed) != len(design.components):
            raise CannotRun(f"{args.def_file} has two components of one name once escapes are dropped")
        missing = sorted(set(placed) - set(instances))
        extra = sorted(set(instances) - set(placed))
        if missing:
            raise CannotRun(f"{args.run / 'power' / 'instances.tsv'} has no power for {len(missing)} components "
                            f"of {args.def_file} ({', '.join(missing[:3])})")
        if extra:
            raise CannotRun(f"{args.run / 'power' / 'instances.tsv'} lists {len(extra)} instances that "
                            f"{args.def_file} does not place ({', '.join(extra[:3])})")
        moved = sorted(instance for instance, (cell, _) in instances.items() if placed[instance] != cell)
        if moved:
            raise CannotRun(f"{len(moved)} instances of {args.run / 'power' / 'instances.tsv'} have another cell "
                            f"in {args.def_file} ({', '.join(moved[:3])})")

        kinds = {instance: kind_of(instance, cell, macro_figures) for instance, cell in placed.items()}
        hold_classes = read_hold_list(args.hold_list)
        check_hold_list(hold_classes, [instance for instance, kind in kinds.items() if kind == "hold buffers"],
                        args.hold_list, args.def_file)
    except CannotRun as error:
        print(f"FAIL class inventory: cannot run ({error})", file=sys.stderr)
        return 2

    # cells, area and power of each row
    # a memory's row carries its assumed array power, as the sign-off figure does
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for instance, cell in placed.items():
        macro = macros[cell]
        row = row_of(kinds[instance], cell, macro, hold_classes, instance)
        sums[row][0] += 1
        sums[row][1] += 0.0 if row == "memories" else macro.area
        sums[row][2] += sum(instances[instance][1]) + (macro_figures[cell] if row == "memories" else 0.0)
    sums["memories"][1] = macro_area

    holds = [f"hold cells, {hold}" for hold in hold_class_order(hold_classes)]
    counted = ["clock buffers", "clock gates", *holds, "repair buffers", "registers", "logic", "spare gates",
               "spare flops", "spare ties", "taps and ties"]

    def points(value):
        return f"{100 * value / free:.2f}"

    rows = [[row, f"{sums[row][0]:,}", f"{sums[row][1]:,.1f}", points(sums[row][1]), f"{sums[row][2]:.3f}"]
            for row in counted]
    cells = sum(sums[row][0] for row in counted)
    area = sum(sums[row][1] for row in counted)
    power = sum(sums[row][2] for row in counted)
    rows.append(["standard cells", f"{cells:,}", f"{area:,.1f}", points(area), f"{power:.3f}"])
    fill = sums["fillers and decaps"]
    rows.append(["fillers and decaps", f"{fill[0]:,}", f"{fill[1]:,.1f}", "", f"{fill[2]:.3f}"])
    memory = sums["memories"]
    rows.append(["memories", f"{memory[0]:,}", f"{memory[1]:,.1f}", "", f"{memory[2]:.3f}"])
    total = power + fill[2] + memory[2]
    rows.append(["total", f"{len(placed):,}", "", "", f"{total:.3f}"])

    corner = power_corner(args.run)
    label = args.label or name
    lines = [label, "-" * len(label), ""]
    lines += paragraph(f"Area from ``{args.def_file}``, power from ``{args.run}``. A point is 1% of the core less "
                       f"the macro footprints ({core:,.1f} - {macro_area:,.1f} = {free:,.1f} um2), the "
                       f"denominator of ``scripts/utilization.py``. Power is in mW on the workload"
                       f"{f' at {corner}' if corner else ''}, with the memories at their assumed array power.")
    lines += table(["class", "cells", "area (um2)", "points", "power (mW)"], rows, "lrrrr")

    # reconciliation with the utilization count and the run's report
    # fillers and decaps are outside the utilization count but inside the report's combinational group
    by_row = {row: values[2] for row, values in sums.items()}
    by_row["hold cells"] = sum(by_row.get(row, 0.0) for row in holds)
    checks = [("standard-cell area (um2)", cell_area, area, AREA_TOLERANCE_UM2),
              ("standard cells", cell_count, cells, 0),
              ("power_mw", figures["power_mw"], total, TOLERANCE_MW)]
    checks += [(figure, figures[figure], sum(by_row.get(row, 0.0) for row in members), GROUP_TOLERANCE_MW)
               for figure, members in GROUPS.items()]
    check_rows = []
    faults = []
    for figure, expected, value, tolerance in checks:
        difference = value - expected
        digits = 0 if figure == "standard cells" else 3
        check_rows.append([figure, f"{expected:.{digits}f}", f"{value:.{digits}f}",
                           f"{difference:+.{digits}f}" if round(difference, digits) else f"{0:.{digits}f}"])
        if abs(difference) > tolerance:
            faults.append(f"{figure} is {expected:.3f} in the layout or report and {value:.3f} in the table")
    lines += ["Utilization and the report's figures against the table:", ""]
    lines += table(["figure", "layout or report", "table", "difference"], check_rows, "lrrr")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL class inventory of {args.run}: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
