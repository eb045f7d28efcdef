#!/usr/bin/env python3
"""Digest of a layout's base layers or of its whole DEF, or a check of a layout against one."""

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


def read_whole(path):
    """Every statement of a DEF by section, routing included, in file order."""
    groups = {}
    order = []
    section = "header"
    try:
        stream = open(path, "rb")
    except OSError as error:
        raise SystemExit(f"base layers: cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if words and words[0] in SECTIONS and len(words) >= 2 and words[-1] == b";":
                section = words[0].decode()
            if section not in groups:
                groups[section] = []
                order.append(section)
            groups[section].append(line)
            if words[:1] == [b"END"] and len(words) == 2 and words[1].decode() == section:
                section = "header"
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in groups:
            raise SystemExit(f"base layers: {path} has no {name} section")
    return order, groups


# sections that a write of the layout gives, in the order it writes them
SECTIONS = {b"COMPONENTS", b"PINS", b"SPECIALNETS", b"NETS", b"BLOCKAGES", b"VIAS", b"NONDEFAULTRULES",
            b"REGIONS", b"GROUPS", b"PROPERTYDEFINITIONS", b"TRACKS", b"GCELLGRID"}


def whole_digest(order, groups):
    lines = []
    total = hashlib.sha256()
    for name in order:
        group = hashlib.sha256(b"".join(groups[name])).hexdigest()
        total.update(f"{name} {group}\n".encode())
        lines.append(f"{name.lower()} {len(groups[name])} {group}")
    lines.append(f"whole_def {total.hexdigest()}")
    return lines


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
    parser.add_argument("--whole", action="store_true",
                        help="digest every section of the DEF, routing included, rather than the base layers")
    args = parser.parse_args()
    if bool(args.write) == bool(args.check):
        raise SystemExit("base layers: give exactly one of --write and --check")

    lines = whole_digest(*read_whole(args.def_file)) if args.whole else digest(read_def(args.def_file))
    kind = "whole DEF" if args.whole else "base layers"
    if args.write:
        with open(args.write, "w") as stream:
            stream.write("# written by scripts/base_layers.py from the final DEF")
            stream.write(f"{' of ' + args.label if args.label else ''}\n")
            stream.write("# section, lines, sha256 of its lines in file order\n" if args.whole
                         else "# group, lines, sha256 of the sorted lines\n")
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0

    try:
        committed = [line.strip() for line in open(args.check) if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise SystemExit(f"base layers: cannot read {args.check}: {error}")
    if len(committed) != len(lines):
        print(f"FAIL {kind}: {args.check} has {len(committed)} lines, {len(lines)} expected")
        return 1
    failed = 0
    for want, have in zip(committed, lines):
        if want != have:
            print(f"differs: committed '{want}', built '{have}'")
            failed += 1
    if failed:
        print(f"FAIL {kind}: {args.def_file} differs from {args.check}")
        return 1
    print(f"PASS {kind}: {args.def_file} matches {args.check} ({lines[-1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
