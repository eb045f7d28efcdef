#!/usr/bin/env python3
"""Hold slack lost by each endpoint class between two stages, from tables of scripts/hold_endpoints.tcl."""

import argparse
import csv
import sys

COLUMNS = ["endpoint", "class", "startpoint", "slack_ps"]


class CannotRun(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.reader(file))
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != COLUMNS:
        raise CannotRun(f"{path} does not start with the header {','.join(COLUMNS)}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise CannotRun(f"{path}:{number}: cannot read {','.join(row)}")
        try:
            slack = float(row[3])
        except ValueError:
            raise CannotRun(f"{path}:{number}: '{row[3]}' is not a number")
        if row[0] in table:
            raise CannotRun(f"{path}:{number}: {row[0]} is listed twice")
        table[row[0]] = (row[1], slack)
    if not table:
        raise CannotRun(f"{path} lists no endpoint")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="table of the earlier stage (global route)")
    parser.add_argument("after", help="table of the final layout")
    parser.add_argument("--window", type=float, default=45.0,
                        help="slack in ps under which both tables list every endpoint")
    parser.add_argument("--near", type=float, default=30.0,
                        help="endpoints whose earlier slack is under this many ps count towards the loss")
    args = parser.parse_args()
    try:
        before = read_table(args.before)
        after = read_table(args.after)
    except CannotRun as error:
        print(f"FAIL hold loss: {error}")
        return 2

    classes = {}
    for endpoint, (kind, slack) in before.items():
        if slack >= args.near:
            continue
        final_kind, final_slack = after.get(endpoint, (kind, None))
        entry = classes.setdefault(kind, {"count": 0, "loss": None, "worst": None})
        entry["count"] += 1
        if final_slack is None:
            continue
        loss = slack - final_slack
        if entry["loss"] is None or loss > entry["loss"][0]:
            entry["loss"] = (loss, endpoint, slack, final_slack)
        if entry["worst"] is None or final_slack < entry["worst"][2]:
            entry["worst"] = (loss, endpoint, final_slack)
    if not classes:
        print(f"FAIL hold loss: no endpoint under {args.near} ps in {args.before}")
        return 1

    print(f"hold loss: endpoints under {args.near} ps in {args.before}, against {args.after}")
    print(f"{'class':22s} {'count':>6s} {'worst loss':>10s} {'before':>7s} {'after':>7s}  endpoint")
    for kind in sorted(classes):
        entry = classes[kind]
        if entry["loss"] is None:
            print(f"{kind:22s} {entry['count']:6d} {'-':>10s}  every endpoint {args.window} ps or more after")
            continue
        loss, endpoint, slack, final_slack = entry["loss"]
        print(f"{kind:22s} {entry['count']:6d} {loss:10.1f} {slack:7.1f} {final_slack:7.1f}  {endpoint}")
        loss, endpoint, final_slack = entry["worst"]
        print(f"{'':22s} {'':6s} {loss:10.1f} {'':7s} {final_slack:7.1f}  worst after: {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
