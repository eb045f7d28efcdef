"""Stream the routed DEF to GDS with the cells' own layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

DRAWING = 0


def read_def(path, technology, lefs):
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    placed = read_def(args.def_file, technology, args.lef)
    top = placed.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, dbu {placed.dbu}")

    # cell layouts
    merged = db.Layout()
    for path in args.gds:
        merged.read(path)
        print(f"read {path}")
    if abs(merged.dbu - placed.dbu) > 1e-12:
        sys.exit(f"the cell layouts use a unit of {merged.dbu} um and the DEF {placed.dbu} um")

    # instances of the top cell, by name
    # vias come from the DEF itself, every library cell from the layouts
    macros = lef_macros(args.lef)
    out_top = merged.create_cell(top.name)
    empty, missing, mapped = set(), set(), {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in mapped:
            if merged.has_cell(name):
                mapped[name] = merged.cell(name).cell_index()
            elif args.allow_empty and re.fullmatch(args.allow_empty, name):
                mapped[name] = merged.create_cell(name).cell_index()
                empty.add(name)
            elif name not in macros:
                copy = merged.create_cell(name)
                copy.copy_tree(instance.cell)
                mapped[name] = copy.cell_index()
            else:
                missing.add(name)
                continue
        array = instance.cell_inst
        out_top.insert(db.CellInstArray(mapped[name], array.trans))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
    if empty:
        print(f"left empty: {', '.join(sorted(empty))}")

    # wires, vias, pins and labels of the top cell
    # the deck reads metal on the drawing datatype, so pin shapes go there too
    pins = 0
    for index in placed.layer_indexes():
        info = placed.get_info(index)
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        out_top.shapes(merged.layer(info.layer, info.datatype)).insert(shapes)
    for index in placed.layer_indexes():
        info = placed.get_info(index)
        if not info.name.endswith(".PIN"):
            continue
        region = db.Region(top.shapes(index))
        out_top.shapes(merged.layer(info.layer, DRAWING)).insert(region)
        pins += region.count()
    print(f"{pins} pin shapes copied to the drawing datatype")

    # only the design's top cell stays at the top
    for cell in list(merged.top_cells()):
        if cell.cell_index() != out_top.cell_index():
            cell.prune_cell()
    merged.write(args.out)
    print(f"wrote {args.out}: {len(list(out_top.each_inst()))} instances")


if __name__ == "__main__":
    main()
