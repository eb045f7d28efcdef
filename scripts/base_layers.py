#!/usr/bin/env python3
"""Digest of a layout's base layers, or a check of a layout against one."""

import argparse
import hashlib
import re
import sys


def read_def(path):
    """Components, pins and outline of a DEF, as canonical lines by group."""
    groups = {"outline": [], "instances": [], "fill": [], "pins": []}
    section = None
    statement = ""
    try:
        stream = open(path)
    except OSError as error:
        raise SystemExit(f"base layers: cannot read {path}: {error}")
    with stream:
        for line in stream:
            text = line.strip()
            if text.startswith("DIEAREA"):
                groups["outline"].append(" ".join(text.split()))
                continue
            if text.startswith("ROW "):
                groups["outline"].append(" ".join(text.split()))
                continue
            match = re.match(r"(COMPONENTS|PINS) \d+ ;", text)
            if match:
                section = match.group(1)
                continue
            if text in ("END COMPONENTS", "END PINS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                add_component(groups, words)
            else:
                groups["pins"].append(" ".join(words))
    for name, lines in groups.items():
        if not lines:
            raise SystemExit(f"base layers: {path} has no {name}")
        lines.sort()
    return groups


def add_component(groups, words):
    # - NAME MASTER + PLACED ( X Y ) ORIENT ;
    if len(words) < 3 or words[0] != "-":
        raise SystemExit(f"base layers: unparsed component: {' '.join(words)}")
    name, master = words[1], words[2]
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
    if not place:
        raise SystemExit(f"base layers: component {name} is not placed")
    status, x, y, orient = place.groups()
    group = "fill" if master.startswith("FILLER") else "instances"
    groups[group].append(f"{name} {master} {status} {x} {y} {orient}")


def digest(groups):
    lines = []
    total = hashlib.sha256()
    for name in ("outline", "instances", "fill", "pins"):
        group = hashlib.sha256("\n".join(groups[name]).encode()).hexdigest()
        total.update(f"{name} {group}\n".encode())
        lines.append(f"{name} {len(groups[name])} {group}")
    lines.append(f"base_layers {total.hexdigest()}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--write", help="digest file to write")
    parser.add_argument("--check", help="committed digest file to compare with")
    parser.add_argument("--label", default="", help="first line of a written digest")
    args = parser.parse_args()
    if bool(args.write) == bool(args.check):
        raise SystemExit("base layers: give exactly one of --write and --check")

    lines = digest(read_def(args.def_file))
    if args.write:
        with open(args.write, "w") as stream:
            stream.write("# written by scripts/base_layers.py from the final DEF")
            stream.write(f"{' of ' + args.label if args.label else ''}\n")
            stream.write("# group, lines, sha256 of the sorted lines\n")
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0

    try:
        committed = [line.strip() for line in open(args.check) if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise SystemExit(f"base layers: cannot read {args.check}: {error}")
    if len(committed) != len(lines):
        print(f"FAIL base layers: {args.check} has {len(committed)} lines, {len(lines)} expected")
        return 1
    failed = 0
    for want, have in zip(committed, lines):
        if want != have:
            print(f"differs: committed '{want}', built '{have}'")
            failed += 1
    if failed:
        print(f"FAIL base layers: {args.def_file} differs from {args.check}")
        return 1
    print(f"PASS base layers: {args.def_file} matches {args.check} ({lines[-1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
