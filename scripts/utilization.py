#!/usr/bin/env python3
"""Standard-cell area over the core area less the macro footprints, from a placed DEF."""

import argparse
import sys

import layout_files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    views = parser.add_mutually_exclusive_group(required=True)
    views.add_argument("--lef", nargs="+", help="technology, cell and macro LEFs")
    views.add_argument("--settings", help="the flow's settings file, which names the LEFs")
    parser.add_argument("--revision", default="base", help="revision whose bound the settings give")
    args = parser.parse_args()

    try:
        lefs = args.lef
        bounds = {"base": ["46.0", "0.0"]}
        if args.settings:
            settings = layout_files.read_settings(args.settings, ["tech_lef", "cell_lefs", "macro_lefs",
                                                                  "utilization_bounds"],
                                                  layout_files.platform_dir())
            lefs = [settings.get("tech_lef", "")] + [path for name in ("cell_lefs", "macro_lefs")
                                                      for path in layout_files.tcl_list(settings.get(name, ""))]
            words = layout_files.tcl_list(settings.get("utilization_bounds", ""))
            if words:
                bounds = {revision: layout_files.tcl_list(bound) for revision, bound in zip(words[0::2], words[1::2])}
        if args.revision not in bounds or len(bounds[args.revision]) != 2:
            raise layout_files.CannotRun(f"no utilization bound for the {args.revision} revision")
        target, band = (float(value) for value in bounds[args.revision])
        macros = layout_files.read_lefs(lefs)
        design = layout_files.read_def(args.def_file, layout_files.read_sites(lefs))
        share, cell_area, core, macro_area, cells = layout_files.utilization(design, macros)
    except layout_files.CannotRun as error:
        print(f"FAIL utilization: cannot run ({error})")
        return 2
    print(f"read: {args.def_file} ({len(design.components)} components), {len(macros)} LEF macros")
    print(f"utilization: {cells} standard cells of {cell_area:.1f} um2 (taps and ties in, fillers and decaps out), "
          f"core {core:.1f} um2, macros {macro_area:.1f} um2")
    percent = 100.0 * share
    # under the band passes, because the outline is the tile's fixed slot in the array
    if percent > target + band:
        verdict, note = "FAIL", f"over the {args.revision} bound of {target + band:g}%"
    elif percent < target - band:
        verdict, note = "PASS", f"under the {args.revision} target of {target:g}% +/- {band:g}, reported"
    else:
        verdict, note = "PASS", f"within the {args.revision} target of {target:g}% +/- {band:g}"
    print(f"{verdict} utilization: {percent:.1f}%, {note}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
