#!/usr/bin/env python3
"""Spare cells of a final layout: count, area and reach by kind."""

import argparse
import math
import re
import sys
from collections import defaultdict

import layout_files

SPARE = re.compile(r"spare_")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# lite_clk spares serve the AXI4-Lite slave, so their reach is measured from it
LITE_LOGIC = re.compile(r"^u_axil_slave\.")


class Buckets:
    """Nearest point by 10 um buckets, searched ring by ring."""

    def __init__(self, points, size):
        self.size = size
        self.table = defaultdict(list)
        for x, y in points:
            self.table[(x // size, y // size)].append((x, y))
        self.span = max(abs(key[0]) + abs(key[1]) for key in self.table) + 2

    def nearest(self, x, y):
        column, row = x // self.size, y // self.size
        best = math.inf
        for ring in range(self.span * 2):
            if best < (ring - 1) * self.size:
                break
            for key in ring_keys(column, row, ring):
                for px, py in self.table.get(key, ()):
                    best = min(best, math.hypot(px - x, py - y))
        return best


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = []
    for step in range(-ring, ring + 1):
        keys += [(column + step, row - ring), (column + step, row + ring)]
    for step in range(-ring + 1, ring):
        keys += [(column - ring, row + step), (column + ring, row + step)]
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings file, which names the LEFs")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        settings = layout_files.read_settings(args.settings, ["tech_lef", "cell_lefs", "macro_lefs"],
                                              layout_files.platform_dir())
        lefs = [settings.get("tech_lef", "")] + [path for name in ("cell_lefs", "macro_lefs")
                                                  for path in layout_files.tcl_list(settings.get(name, ""))]
        macros = layout_files.read_lefs(lefs)
        design = layout_files.read_def(args.def_file, layout_files.read_sites(lefs))
    except layout_files.CannotRun as error:
        print(f"spare report: cannot run ({error})")
        return 2

    spares = defaultdict(list)
    logic = []
    lite_logic = []
    cell_area = 0.0
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            print(f"spare report: no LEF for {component.master}")
            return 2
        if not layout_files.standard_cell(macro) or NOT_LOGIC.match(component.master):
            continue
        x0, y0, x1, y1 = design.box(component, macro)
        centre = ((x0 + x1) // 2, (y0 + y1) // 2)
        cell_area += macro.area
        if SPARE.match(component.name):
            kind = "tie" if component.master.startswith("TIE") else component.master
            clock = re.search(r"_flop_(\w+)$", component.name)
            if clock:
                kind += f" on {clock.group(1)}"
            spares[kind].append((centre, macro.area))
        else:
            logic.append(centre)
            if LITE_LOGIC.match(component.name):
                lite_logic.append(centre)
    if not spares:
        print(f"spare report: no spare cells in {args.def_file}")
        return 1

    units = design.units
    total_area = sum(area for group in spares.values() for _, area in group)
    total_count = sum(len(group) for group in spares.values())
    print(f"spare cells of {args.label or args.def_file}")
    print(f"{'kind':32} {'count':>6} {'area um2':>9} {'farthest logic cell um':>23}")
    for kind in sorted(spares):
        group = spares[kind]
        buckets = Buckets([centre for centre, _ in group], 10 * units)
        served = lite_logic if kind.endswith("on lite_clk") else logic
        if not served:
            print(f"spare report: no cells for {kind} to serve")
            return 1
        farthest = max(buckets.nearest(x, y) for x, y in served) / units
        area = sum(item[1] for item in group)
        print(f"{kind:32} {len(group):6d} {area:9.2f} {farthest:23.1f}")
    print(f"{'all':32} {total_count:6d} {total_area:9.2f}")
    print(f"lite_clk flops are measured from the {len(lite_logic)} cells of the AXI4-Lite slave")
    print(f"standard-cell area {cell_area:.1f} um2 without taps and fillers, spares "
          f"{100 * total_area / cell_area:.2f}% of it; {len(logic)} other cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
