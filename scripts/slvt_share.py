#!/usr/bin/env python3
"""Share of standard cells that are SLVT, from a netlist or a DEF."""

import argparse
import re
import sys

import layout_files

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    text = layout_files.open_text(path).read()
    if path.endswith((".def", ".def.gz")):
        section = re.search(r"^COMPONENTS\b(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise layout_files.CannotRun(f"{path} has no COMPONENTS")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="percent of standard cells")
    args = parser.parse_args()

    try:
        names = masters(args.design)
    except layout_files.CannotRun as error:
        print(f"FAIL SLVT share: cannot run ({error})")
        return 2
    counts = {"R": 0, "L": 0, "SL": 0}
    for name in names:
        match = CELL.match(name)
        if match and not PHYSICAL.match(name):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    print(f"read: {args.design}, {len(names)} instances, {total} standard cells "
          f"(RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; taps, fillers, decaps and macros left out)")
    if total == 0:
        print("FAIL SLVT share: no standard cell found")
        return 2
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share: {share:.1f}% ({counts['SL']} of {total} cells), limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
