#!/usr/bin/env python3
"""Workload power of sign-off runs by class of instance, printed as reStructuredText."""

import argparse
import collections
import json
import pathlib
import re
import sys
import textwrap
import tomllib

from area_inventory import CLOCK_NAME, FLOP, REPAIR, check_hold_list, hold_class_order, read_hold_list
from layout_files import CannotRun

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
MACRO_POWER_FILES = [REPOSITORY / "signoff" / "ppe_tile.limits.toml", REPOSITORY / "signoff" / "ppe_tile.common.toml"]
TOLERANCE_MW = 0.1

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
HOLD = re.compile(r"^hold\d+$")
ENABLE = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^\\)]|\\.)+)\)" \{(\S+) (\S+)\}$')

CLASSES = ["memory clock pins", "memory outputs and leakage", "memory arrays (assumed)", "clock tree", "clock gates",
           "flops", "spare flops", "hold buffers", "repair buffers", "logic", "spare gates and ties",
           "taps, fill, decap and tie"]

# the report's own groups and the classes that make them up
# the groups are held to 1 uW, so that even one clock buffer taken for logic shows
GROUPS = {
    "clock_power_mw": ["clock tree", "clock gates"],
    "sequential_power_mw": ["flops", "spare flops"],
    "combinational_power_mw": ["hold buffers", "repair buffers", "logic", "spare gates and ties",
                               "taps, fill, decap and tie"],
    "macro_power_mw": CLASSES[:3],
}
GROUP_TOLERANCE_MW = 0.001
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", *GROUPS, "period_clk_ns"]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")


def read_macro_figures(paths, overrides):
    figures = {}
    for path in paths:
        try:
            with open(path, "rb") as file:
                config = tomllib.load(file)
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise CannotRun(f"{path}: {error}")
        table = config.get("power", {}).get("macro_mw")
        if not isinstance(table, dict) or not table:
            raise CannotRun(f"{path} has no [power] macro_mw table")
        for cell, value in table.items():
            value = number(str(value), f"{path} [power] macro_mw {cell}")
            if cell in figures and figures[cell] != value:
                raise CannotRun(f"{path} gives {cell} {value} mW, another file {figures[cell]} mW")
            figures[cell] = value
    for text in overrides:
        cell, _, value = text.partition("=")
        if not cell or not value:
            raise CannotRun(f"--macro-mw '{text}' is not CELL=MW")
        figures[cell] = number(value, "--macro-mw")
    return figures


def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CannotRun(f"{path} has no figure {', '.join(missing)}")
    return report.get("name", run.name), figures


def read_instances(run):
    path = run / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise CannotRun(f"{path} does not start with the header {' '.join(header)}")
    rows = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise CannotRun(f"{path}:{count}: cannot read '{line}'")
        values = [number(text, f"{path}:{count}") * 1e3 for text in fields[2:]]
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise CannotRun(f"{path}:{count}: total is not the sum of internal, switching and leakage")
        if fields[0] in rows:
            raise CannotRun(f"{path}:{count}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], values[:3])
    if not rows:
        raise CannotRun(f"{path} lists no instance")
    return rows


def read_activity(run, wanted):
    path = run / "activity" / "activity.tcl"
    found = {}
    try:
        file = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")

    # the table may end with the loop that applies it, which must close at the end of the file
    with file:
        depth = None
        for count, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if depth is not None:
                depth += line.count("{") - line.count("}")
                continue
            if line.startswith("foreach {objects setter}"):
                depth = line.count("{") - line.count("}")
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise CannotRun(f"{path}:{count}: cannot read '{line}'")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            if pin in wanted:
                found[pin] = (number(match.group(2), f"{path}:{count}"), number(match.group(3), f"{path}:{count}"))
    if depth:
        raise CannotRun(f"{path} ends inside its foreach loop")
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise CannotRun(f"{path} has no activity for {', '.join(missing[:4])}" + (" ..." if len(missing) > 4 else ""))
    return found


def read_clock_pins(run):
    views = sorted((run / "power").glob("*.lib"))
    if not views:
        raise CannotRun(f"no Liberty view in {run / 'power'}")
    clock_pins = {}
    for path in views:
        text = path.read_text()
        library = re.search(r"^\s*library\s*\(\s*(\w+)\s*\)", text, re.M)
        if not library:
            raise CannotRun(f"{path} names no library")
        pins = []
        for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
            depth = 1
            end = match.end()
            while depth and end < len(text):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise CannotRun(f"{path}: pin {match.group(1)} is not closed")
            if re.search(r"^\s*clock\s*:\s*true\s*;", text[match.end():end], re.M):
                pins.append(match.group(1))
        clock_pins[library.group(1)] = pins
    return clock_pins


def kind_of(instance, cell, macro_figures):
    if cell in macro_figures:
        return "memory"
    if not STANDARD_CELL.search(cell):
        raise CannotRun(f"{instance} is of {cell}, neither a standard cell nor a macro with an assumed array figure")
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("spare_"):
        return "spare flops" if FLOP.match(cell) else "spare gates and ties"
    if FLOP.match(cell):
        return "flops"
    if PHYSICAL.match(cell):
        return "taps, fill, decap and tie"
    if HOLD.match(instance):
        return "hold buffers"
    if CLOCK_NAME.match(instance):
        return "clock tree"
    if REPAIR.match(instance):
        return "repair buffers"
    return "logic"


def table(header, rows, align):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [text.ljust(width) if side == "l" else text.rjust(width)
                 for text, width, side in zip(row, widths, align)]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 79) + [""]


def milliwatts(value):
    return f"{value:.3f}"


def split_holds(kinds, hold_classes, path, layout):
    """Hold buffers by the list's classes, with the class list and groups to match."""
    check_hold_list(hold_classes, [instance for instance, kind in kinds.items() if kind == "hold buffers"], path,
                    layout)
    split = [f"hold buffers, {name}" for name in hold_class_order(hold_classes)]
    for instance in hold_classes:
        kinds[instance] = f"hold buffers, {hold_classes[instance]}"
    position = CLASSES.index("hold buffers")
    classes = CLASSES[:position] + split + CLASSES[position + 1:]
    groups = {figure: [kind for member in members for kind in (split if member == "hold buffers" else [member])]
              for figure, members in GROUPS.items()}
    return classes, groups


def inventory(run, macro_figures, hold_list=None):
    name, figures = read_report(run)
    rows = read_instances(run)
    clock_pins = read_clock_pins(run)
    cell_of = {instance: cell for instance, (cell, _) in rows.items()}
    kinds = {instance: kind_of(instance, cell, macro_figures) for instance, cell in cell_of.items()}
    classes, groups = CLASSES, GROUPS
    if hold_list:
        classes, groups = split_holds(kinds, read_hold_list(hold_list), hold_list, run / "power" / "instances.tsv")
    memories = sorted(instance for instance, kind in kinds.items() if kind == "memory")
    if not memories:
        raise CannotRun(f"{run / 'power' / 'instances.tsv'} lists no memory macro")
    for instance in memories:
        if not clock_pins.get(cell_of[instance]):
            raise CannotRun(f"no clock pin of {cell_of[instance]} in the Liberty views of {run / 'power'}")
        for pin in clock_pins[cell_of[instance]]:
            if pin not in ENABLE:
                raise CannotRun(f"{cell_of[instance]} clock pin {pin} has no known enable")
    wanted = [f"{instance}.{pin}" for instance in memories for clock in clock_pins[cell_of[instance]]
              for pin in (clock, ENABLE[clock])]
    activity = read_activity(run, wanted)

    # class sums: instances, internal, switching, leakage
    # a memory's internal power goes to its clock pins, its switching and
    # leakage to a row of their own, and its assumed array power to a third
    sums = {kind: [0, 0.0, 0.0, 0.0] for kind in classes}
    names = collections.defaultdict(lambda: [0, 0.0])
    arrays = 0.0
    for instance, (cell, (internal, switching, leakage)) in rows.items():
        kind = kinds[instance]
        if kind == "memory":
            sums["memory clock pins"][0] += 1
            sums["memory clock pins"][1] += internal
            sums["memory outputs and leakage"][2] += switching
            sums["memory outputs and leakage"][3] += leakage
            arrays += macro_figures[cell]
            continue
        for column, value in enumerate((1, internal, switching, leakage)):
            sums[kind][column] += value
        if kind in ("clock tree", "repair buffers"):
            prefix = (CLOCK_NAME if kind == "clock tree" else REPAIR).match(instance).group(1)
            names[(kind, prefix)][0] += 1
            names[(kind, prefix)][1] += internal + switching + leakage
    power = {kind: sum(values[1:]) for kind, values in sums.items()}
    power["memory arrays (assumed)"] = arrays
    total = sum(power.values())
    columns = [sum(values[column] for values in sums.values()) for column in (1, 2, 3)]

    lines = [name, "-" * len(name), ""] + paragraph(f"Read from ``{run}``. Power is in mW on the workload.")
    class_rows = []
    for kind in classes:
        if kind == "taps, fill, decap and tie" and power[kind] == 0:
            continue
        count, internal, switching, leakage = sums[kind]
        cells = [f"{count}" if count else "", milliwatts(internal), milliwatts(switching), milliwatts(leakage)]
        if kind.startswith("memory"):
            cells = [cell if value else "" for cell, value in zip(cells, sums[kind])]
        class_rows.append([kind] + cells + [milliwatts(power[kind]), f"{100 * power[kind] / total:.1f}"])
    class_rows.append(["total", f"{len(rows)}"] + [milliwatts(value) for value in columns]
                      + [milliwatts(total), "100.0"])
    lines += table(["class", "instances", "internal", "switching", "leakage", "total", "share (%)"], class_rows,
                   "lrrrrrr")
    if power["taps, fill, decap and tie"] == 0:
        count = sums["taps, fill, decap and tie"][0]
        lines += paragraph(f"The tap, filler, decap and tie cells ({count}) carry no power.")

    # figures of the run's report
    checks = [("power_mw", total, TOLERANCE_MW), ("internal_power_mw", columns[0], TOLERANCE_MW),
              ("switching_power_mw", columns[1], TOLERANCE_MW), ("leakage_power_mw", columns[2], TOLERANCE_MW)]
    checks += [(figure, sum(power[kind] for kind in kinds_in_group), GROUP_TOLERANCE_MW)
               for figure, kinds_in_group in groups.items()]
    check_rows = []
    faults = []
    for figure, value, tolerance in checks:
        difference = value - figures[figure]
        check_rows.append([figure, milliwatts(figures[figure]), milliwatts(value),
                           f"{difference:+.3f}" if round(difference, 3) else "0.000"])
        if abs(difference) > tolerance:
            faults.append(f"{figure} is {figures[figure]:.3f} mW in report.json and {value:.3f} mW in the inventory")
    lines += ["The report's totals and groups against the classes:", ""]
    lines += table(["report.json figure", "report", "inventory", "difference"], check_rows, "lrrr")

    buffer_rows = [[kind, prefix, f"{count}", milliwatts(value)] for (kind, prefix), (count, value)
                   in sorted(names.items(), key=lambda item: (item[0][0], -item[1][1], item[0][1]))]
    lines += ["Clock tree and repair buffers by name:", ""]
    lines += table(["class", "name", "instances", "total"], buffer_rows, "llrr")

    # per memory
    memory_rows = []
    for instance in memories:
        cell = cell_of[instance]
        internal, switching, leakage = rows[instance][1]
        memory_rows.append([f"``{instance}``", cell, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                            milliwatts(macro_figures[cell]),
                            milliwatts(internal + switching + leakage + macro_figures[cell])])
    lines += ["Memories:", ""]
    lines += table(["memory", "cell", "internal", "switching", "leakage", "array", "total"], memory_rows, "llrrrrr")

    # clock pins against their enables
    # a macro's internal power is shared by its clock pins in proportion to their toggles
    duty_rows = []
    ungated_sum = gated_sum = 0.0
    for instance in memories:
        pins = clock_pins[cell_of[instance]]
        rates = {pin: activity[f"{instance}.{pin}"][0] for pin in pins}
        if min(rates.values()) <= 0:
            raise CannotRun(f"a clock pin of {instance} does not toggle on the workload")
        internal = rows[instance][1][0]
        for pin in pins:
            enable = ENABLE[pin]
            duty = activity[f"{instance}.{enable}"][1]
            ungated = internal * rates[pin] / sum(rates.values())
            ungated_sum += ungated
            edges = rates[pin] / 2 * figures["period_clk_ns"] * 1e-9
            energy = ungated * 1e9 / rates[pin]
            # a pin already behind its gate has as many edges as enabled cycles
            gated = ungated * min(duty / edges, 1.0)
            gated_sum += gated
            duty_rows.append([f"``{instance}``", pin, f"{edges:.3f}", enable, f"{duty:.3f}", f"{energy:.3f}",
                              milliwatts(ungated), milliwatts(gated), milliwatts(ungated - gated)])
    duty_rows.append(["total", "", "", "", "", "", milliwatts(ungated_sum), milliwatts(gated_sum),
                      milliwatts(ungated_sum - gated_sum)])
    lines += paragraph(f"Memory clock pins. Edges are rising edges per {figures['period_clk_ns']:g} ns cycle, duty is "
                       "the static probability of the pin's enable, and pJ/toggle is the macro's internal energy per "
                       "clock toggle. The pin's power is given as it is now, with one edge pair in each enabled "
                       "cycle, and as the saving.")
    lines += table(["memory", "pin", "edges", "enable", "duty", "pJ/toggle", "now", "gated", "saving"], duty_rows,
                   "llrlrrrrr")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="sign-off run folders")
    parser.add_argument("--macro-power", action="append", type=pathlib.Path,
                        help="a sign-off configuration file with a [power] macro_mw table, repeated as needed "
                             "(default: the limits and common files in signoff/)")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="an assumed array power that replaces or adds to the files' figures")
    parser.add_argument("--hold-list", action="append", default=[],
                        help="cell,class,stage rows of scripts/hold_classes.tcl (HOLD_LIST) for each run in turn, "
                             "which split the hold buffers by class")
    args = parser.parse_args()

    failed = False
    try:
        if args.hold_list and len(args.hold_list) != len(args.runs):
            raise CannotRun(f"{len(args.runs)} runs and {len(args.hold_list)} hold lists")
        macro_figures = read_macro_figures(args.macro_power or MACRO_POWER_FILES, args.macro_mw)
        for position, run in enumerate(args.runs):
            if not run.is_dir():
                raise CannotRun(f"{run} is not a folder")
            lines, faults = inventory(run, macro_figures, args.hold_list[position] if args.hold_list else None)
            print("\n".join(lines))
            for fault in faults:
                print(f"FAIL power inventory of {run}: {fault}", file=sys.stderr)
            failed = failed or bool(faults)
    except CannotRun as error:
        print(f"FAIL power inventory: cannot run ({error})", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
