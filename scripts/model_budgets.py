#!/usr/bin/env python3
"""Reads the tile's timing models against the port budgets of the locked limits: for each interface, the worst pin's
setup, hold and clock-to-output margin at each corner, in the port environment of the limits."""

import argparse
import bisect
import fnmatch
import gzip
import os
import re
import sys
import tomllib

DESIGN = "ppe_tile"
KIT_DRIVER_LIBRARY = "lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
TOKEN = re.compile(r'[ \t\r]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|(\n)|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class CannotRun(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise CannotRun(f"{path}: cannot read the text at '{text[position:position + 40]}'")
        position = match.end()
        comment, string, continued, newline, mark, word = match.groups()
        if comment or continued:
            continue
        if newline:
            found.append("\n")
        elif string is not None:
            found.append(("string", string[1:-1]))
        else:
            found.append(mark or word)
    return found


def parse(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror or error}")
    items = tokens(text, path)
    root = Group("file", [])
    stack = [root]
    position = 0

    def word(item):
        return item[1] if isinstance(item, tuple) else item

    while position < len(items):
        item = items[position]
        if item in ("\n", ";"):
            position += 1
            continue
        if item == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path}: a closing brace without a group")
            stack.pop()
            position += 1
            continue
        name = word(item)
        following = position + 1
        while following < len(items) and items[following] == "\n":
            following += 1
        if following >= len(items):
            raise CannotRun(f"{path}: the file ends after {name}")
        if items[following] == ":":
            value = []
            position = following + 1
            while position < len(items) and items[position] not in (";", "\n", "}"):
                value.append(word(items[position]))
                position += 1
            stack[-1].attributes[name] = " ".join(value)
        elif items[following] == "(":
            args = []
            position = following + 1
            while position < len(items) and items[position] != ")":
                if items[position] not in (",", "\n"):
                    args.append(word(items[position]))
                position += 1
            if position >= len(items):
                raise CannotRun(f"{path}: {name}( has no closing parenthesis")
            position += 1
            while position < len(items) and items[position] == "\n":
                position += 1
            if position < len(items) and items[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
        else:
            raise CannotRun(f"{path}: cannot read the statement at {name}")
    if len(stack) != 1:
        raise CannotRun(f"{path}: the file ends inside the group {stack[-1].kind}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Tables:
    def __init__(self, library, path):
        self.path = path
        self.templates = {group.args[0]: group for group in library.children("lu_table_template")}

    def value(self, table, given):
        """The table at the given variables, linear between and beyond its points as timers read it."""
        template = self.templates.get(table.args[0]) if table.args else None
        rows = [numbers(row) for row in table.get("values", [])]
        if not rows:
            raise CannotRun(f"{self.path}: a {table.kind} table without values")
        if table.args and table.args[0] == "scalar":
            return rows[0][0]
        if template is None:
            raise CannotRun(f"{self.path}: no template {table.args[0] if table.args else ''} for {table.kind}")
        axes = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            if variable is None:
                break
            index = table.get(f"index_{number}") or template.get(f"index_{number}")
            if index is None:
                raise CannotRun(f"{self.path}: no index_{number} for {table.kind} ({table.args[0]})")
            if variable not in given:
                raise CannotRun(f"{self.path}: no value given for the table variable {variable}")
            axes.append((numbers(" ".join(index)), given[variable]))
        if len(axes) == 1:
            points, at = axes[0]
            values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            return interpolate(points, values, at)
        (first, first_at), (second, second_at) = axes
        column = [interpolate(second, row, second_at) for row in rows]
        return interpolate(first, column, first_at)


def interpolate(points, values, at):
    if len(points) != len(values):
        raise CannotRun("a table whose index and values differ in length")
    if len(points) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    lower = upper - 1
    share = (at - points[lower]) / (points[upper] - points[lower])
    return values[lower] + share * (values[upper] - values[lower])


def time_scale(library, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*(ps|ns)\s*", str(library.get("time_unit", "")))
    if not match:
        raise CannotRun(f"{path} gives no time_unit in ps or ns")
    return float(match.group(1)) * {"ps": 1.0, "ns": 1000.0}[match.group(2)]


def load_scale(library, path):
    args = library.get("capacitive_load_unit")
    if not isinstance(args, list) or len(args) != 2 or args[1].lower() not in ("ff", "pf"):
        raise CannotRun(f"{path} gives no capacitive_load_unit in fF or pF")
    return float(args[0]) * {"ff": 1.0, "pf": 1000.0}[args[1].lower()]


def driver_slew(kit_library, path, driver, load):
    """Output transition of the limits' driver at the given load, from an ideal input edge, worst of rise and fall."""
    cells = [cell for cell in kit_library.children("cell") if cell.args == [driver]]
    if not cells:
        raise CannotRun(f"{path} has no cell {driver}")
    tables = Tables(kit_library, path)
    scale = time_scale(kit_library, path)
    capacitance_scale = load_scale(kit_library, path)
    slews = []
    for pin in cells[0].children("pin"):
        if pin.get("direction") != "output":
            continue
        for timing in pin.children("timing"):
            for kind in ("rise_transition", "fall_transition"):
                for table in timing.children(kind):
                    given = {"input_net_transition": 0.0, "total_output_net_capacitance": load / capacitance_scale}
                    slews.append(tables.value(table, given) * scale)
    if not slews:
        raise CannotRun(f"{path}: {driver} has no output transition")
    return max(slews)


def read_limits(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", ["func"]) and clock.get("name") != "*":
            periods[clock["name"]] = clock["period_ns"] * 1000.0
    environment = {}
    budgets = []
    for port in limits.get("timing", {}).get("port", []):
        if port.get("name") == "*":
            environment = port
        elif "func" in port.get("modes", ["func"]):
            budgets.append(port)
    if not periods or not budgets or "driver" not in environment or "load_ff" not in environment:
        raise CannotRun(f"{path} gives no clock periods, port budgets, driver or load")
    return periods, environment, budgets


def read_arrivals(path):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if len(words) != 2:
                raise ValueError
            arrivals[words[0]] = float(words[1])
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    if not arrivals:
        raise CannotRun(f"{path} gives no clock")
    return arrivals


def interface(name):
    parts = name.split("_")
    return "_".join(parts[:2]) if len(parts) > 2 else parts[0]


def corner_rows(corner, views, kit, limits):
    periods, environment, budgets = limits
    model_path = os.path.join(views, f"{DESIGN}_{corner}.lib")
    arrivals = read_arrivals(os.path.join(views, f"{DESIGN}_{corner}.arrival"))
    library = parse(model_path)
    kit_path = os.path.join(kit, KIT_DRIVER_LIBRARY.format(corner=corner.upper()))
    kit_library = parse(kit_path)
    tables = Tables(library, model_path)
    scale = time_scale(library, model_path)
    capacitance_scale = load_scale(library, model_path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise CannotRun(f"{model_path} holds {len(cells)} cells")
    pins = {pin.args[0]: pin for pin in cells[0].children("pin")}
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin

    def slew_at(pin_name):
        capacitance = float(pins[pin_name].get("capacitance", "0")) * capacitance_scale
        return driver_slew(kit_library, kit_path, environment["driver"], capacitance)

    clock_slews = {clock: slew_at(clock) for clock in periods if clock in pins}
    load = environment["load_ff"]
    rows = {}
    untimed = []
    checked = 0
    for name, pin in sorted(pins.items()):
        budget = next((entry for entry in budgets if fnmatch.fnmatchcase(name, entry["name"])), None)
        direction = pin.get("direction")
        if budget is None or direction not in ("input", "output"):
            continue
        timings = pin.children("timing")
        if not timings:
            untimed.append(name)
            continue
        clocks = {timing.get("related_pin") for timing in timings}
        if len(clocks) != 1 or next(iter(clocks)) not in periods:
            raise CannotRun(f"{model_path}: {name} is timed against {', '.join(sorted(map(str, clocks)))}")
        clock = next(iter(clocks))
        period = periods[clock]
        arrival = arrivals.get(clock)
        if arrival is None:
            raise CannotRun(f"no mean register arrival of {clock} at {corner}")
        key = (interface(name), direction)
        if direction == "input":
            delay = budget["input_ns"][1] * 1000.0
            minimum = budget["input_ns"][0] * 1000.0
            given = {"related_pin_transition": clock_slews[clock], "constrained_pin_transition": slew_at(name)}
            constraints = {"setup_rising": [], "hold_rising": []}
            for timing in timings:
                if timing.get("timing_type") in constraints:
                    constraints[timing.get("timing_type")] += [
                        tables.value(table, given) * scale for kind in ("rise_constraint", "fall_constraint")
                        for table in timing.children(kind)]
            if not constraints["setup_rising"] or not constraints["hold_rising"]:
                raise CannotRun(f"{model_path}: input {name} lacks a setup or a hold arc")
            setup = max(constraints["setup_rising"])
            hold = max(constraints["hold_rising"])
            # outside time counted from the mean register arrival, as the budgets are
            late_room = period - setup - arrival
            early_room = hold - arrival
            entries = [("setup", setup, late_room, delay, late_room - delay),
                       ("hold", hold, early_room, minimum, minimum - early_room)]
        else:
            delay = budget["output_ns"][1] * 1000.0
            minimum = budget["output_ns"][0] * 1000.0
            given = {"input_net_transition": clock_slews[clock],
                     "total_output_net_capacitance": (load + float(pin.get("capacitance", "0")) * capacitance_scale)
                     / capacitance_scale}
            delays = [tables.value(table, given) * scale for timing in timings
                      if timing.get("timing_type") == "rising_edge"
                      for kind in ("cell_rise", "cell_fall") for table in timing.children(kind)]
            if not delays:
                raise CannotRun(f"{model_path}: output {name} has no clock-to-output arc")
            latest, earliest = max(delays), min(delays)
            late_room = period - (latest - arrival)
            early_room = earliest - arrival
            entries = [("setup", latest, late_room, delay, late_room - delay),
                       ("hold", earliest, early_room, minimum, early_room + minimum)]
        checked += 1
        for check, model, room, locked, margin in entries:
            row = rows.get(key + (check,))
            if row is None or margin < row["margin"]:
                count = row["pins"] if row else 0
                rows[key + (check,)] = {"interface": key[0], "direction": key[1], "check": check, "pin": name,
                                        "clock": clock, "model": model, "arrival": arrival, "room": room,
                                        "locked": locked, "margin": margin, "pins": count}
            rows[key + (check,)]["pins"] += 1
    if not checked:
        raise CannotRun(f"{model_path}: no pin matches a port budget")
    return rows, clock_slews, arrivals, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of ppe_tile_CORNER.lib and ppe_tile_CORNER.arrival")
    parser.add_argument("--limits", default="signoff/ppe_tile.limits.toml")
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        limits = read_limits(args.limits)
        results = {corner: corner_rows(corner, args.views, args.platform, limits)
                   for corner in args.corners.split(",")}
    except (CannotRun, ValueError, KeyError, IndexError) as error:
        print(f"model budgets: cannot run: {error}")
        return 1

    print("margins in ps, outside time counted from the mean register arrival; for an input, setup room is the latest "
          "outside delay the model allows and hold room the least; for an output, setup room is the largest output "
          "delay the model allows and hold room the earliest change after the mean arrival")
    for corner, (rows, clock_slews, arrivals, untimed) in results.items():
        print(f"\n{corner}: mean register arrival "
              f"{', '.join(f'{clock} {value:.1f}' for clock, value in sorted(arrivals.items()))}; clock pin slew "
              f"{', '.join(f'{clock} {value:.1f}' for clock, value in sorted(clock_slews.items()))}")
        print(f"{'interface':<10} {'dir':<6} {'check':<6} {'pins':>5} {'worst pin':<22} {'clock':<9} {'model':>8} "
              f"{'room':>8} {'locked':>7} {'margin':>8}")
        for key in sorted(rows, key=lambda key: (key[0], key[1], key[2])):
            row = rows[key]
            print(f"{row['interface']:<10} {row['direction']:<6} {row['check']:<6} {row['pins']:>5} {row['pin']:<22} "
                  f"{row['clock']:<9} {row['model']:>8.1f} {row['room']:>8.1f} {row['locked']:>7.0f} "
                  f"{row['margin']:>8.1f}")
        if untimed:
            print(f"without an arc in the model: {' '.join(untimed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
