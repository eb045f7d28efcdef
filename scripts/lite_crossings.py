#!/usr/bin/env python3
"""Worst slack of the clk and lite_clk crossings in a layout's view reports, and the skew they allow."""

import argparse
import re
import sys

CORNERS = ("ss", "tt", "ff")


def crossings(path):
    """Worst slack by start clock, end clock and path type."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"lite crossings: cannot read {path}: {error}")
    worst = {}
    for block in text.split("Startpoint:")[1:]:
        # register to register only; a port path's slack is the chip's budget
        start_text, _, rest = block.partition("Endpoint:")
        end_text = rest.split("Path Group:")[0]
        if "input port" in start_text or "output port" in end_text:
            continue
        start = re.search(r"clocked by (\w+)\)", start_text)
        end = re.search(r"clocked by (\w+)\)", end_text)
        kind = re.search(r"Path Type: (min|max)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not (start and end and kind and slack):
            continue
        key = (start.group(1), end.group(1), kind.group(1))
        worst[key] = min(worst.get(key, float("inf")), float(slack.group(1)))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="views folders holding checks_ss.rpt, checks_tt.rpt, checks_ff.rpt")
    args = parser.parse_args()
    for views in args.views:
        for corner in CORNERS:
            worst = crossings(f"{views}/checks_{corner}.rpt")
            needed = [("clk", "lite_clk", "min"), ("clk", "lite_clk", "max"),
                      ("lite_clk", "clk", "min"), ("lite_clk", "clk", "max")]
            missing = [key for key in needed if key not in worst]
            if missing:
                print(f"FAIL lite crossings: {views} {corner} has no path for {missing}")
                return 1
            # a later lite_clk eats the clk to lite_clk hold and the lite_clk to clk setup
            lag = min(worst[needed[0]], worst[needed[3]])
            lead = min(worst[needed[2]], worst[needed[1]])
            print(f"{views} {corner}: clk to lite_clk hold/setup {worst[needed[0]]:+.1f}/{worst[needed[1]]:+.1f} ps, "
                  f"lite_clk to clk hold/setup {worst[needed[2]]:+.1f}/{worst[needed[3]]:+.1f} ps, "
                  f"lag up to {lag:.1f} ps, lead up to {lead:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
