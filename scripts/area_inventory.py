#!/usr/bin/env python3
"""Standard-cell area of a netlist by unit and by class, in um2 and in points of utilization."""

import argparse
import collections
import re
import sys

import layout_files

FLOP = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]\.$]+)\s*=\s*(\\\S+|[\w\[\]\.$']+)\s*;", re.M)
REPAIR = re.compile(r"^(rebuffer|split|load_slew|max_length|wire|port_buffer|remap|input|output|fanout|max_cap|"
                    r"gate_clone|clone|place|scan_out_buffer)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|memory_clock|lite_clk_delay|delaybuf|cts_)")
HOLD_CLASSES = ["scan", "port input", "macro input", "register to register", "clock gate enable", "port output",
                "no load"]


def read_hold_list(path):
    """Class of each hold cell, from the cell,class,stage rows that scripts/hold_classes.tcl writes."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise layout_files.CannotRun(f"cannot read hold list {path}: {error.strerror}")
    if not lines or lines[0] != "cell,class,stage":
        raise layout_files.CannotRun(f"{path} does not start with the header cell,class,stage")
    classes = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 3 or not all(fields):
            raise layout_files.CannotRun(f"{path}:{count}: cannot read '{line}'")
        if fields[0] in classes:
            raise layout_files.CannotRun(f"{path}:{count}: {fields[0]} is listed twice")
        classes[fields[0]] = fields[1]
    return classes


def check_hold_list(classes, holds, path, layout):
    """The list must name exactly the hold cells of the layout, no more and no fewer."""
    def cells(names):
        return f"{len(names)} cell{'s' if len(names) > 1 else ''} ({', '.join(names[:4])}{' ...' if len(names) > 4 else ''})"

    extra = sorted(set(classes) - set(holds))
    if extra:
        raise layout_files.CannotRun(f"{path} lists {cells(extra)} that {layout} does not have as hold cells")
    missing = sorted(set(holds) - set(classes))
    if missing:
        raise layout_files.CannotRun(f"{path} misses {cells(missing)} that {layout} has as hold cells")


def hold_class_order(classes):
    found = set(classes.values())
    return [name for name in HOLD_CLASSES if name in found] + sorted(found - set(HOLD_CLASSES))


def unit_of(name):
    parts = [re.sub(r"\[\d+\]", "", part) for part in name.lstrip("\\").split(".")]
    parts = [part for part in parts if not part.startswith("g_engine")]
    if len(parts) <= 1:
        return "top"
    if parts[0] == "u_engine" and len(parts) > 2 and parts[1].startswith("u_"):
        return "engine." + parts[1][2:]
    return parts[0][2:] if parts[0].startswith("u_") else parts[0]


def group_of(name):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name.lstrip("\\").strip())
    return re.sub(r"\[\d+\]", "", base)


def flop_kind(name):
    match = re.search(r"\$_([A-Z]+)_[A-Z0-9]*_$", name.strip())
    if not match:
        return "unnamed"
    kind = match.group(1)
    if "E" in kind[3:] or kind in ("DFFE", "SDFFE", "SDFFCE"):
        return "enable"
    if kind.startswith("SDFF"):
        return "sync reset"
    return "plain"


class Netlist:
    def __init__(self, path, macros):
        self.macros = macros
        text = layout_files.open_text(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.cells = {}
        self.alias = {}
        self.inputs = set()
        for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
            self.inputs.update(name.strip().lstrip("\\") for name in match.group(1).split(","))
        for match in ASSIGN.finditer(text):
            self.alias[match.group(1).strip()] = match.group(2).strip()
        skipped = 0
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            macro = macros.get(master)
            if macro is None:
                skipped += 1
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = self.net(bit)
                else:
                    pins[pin] = self.net(net)
            self.cells[name] = (master, pins)
        if skipped:
            raise layout_files.CannotRun(f"{skipped} instances of masters without a LEF")
        if not self.cells:
            raise layout_files.CannotRun(f"no instance read from {path}")
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = macros[master].pins.get(pin, ["", ""])[0]
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))

    def output_net(self, name):
        master, pins = self.cells[name]
        for pin, net in pins.items():
            if self.macros[master].pins.get(pin, [""])[0] == "OUTPUT":
                return net
        return None

    def net(self, net):
        seen = 0
        while net in self.alias and seen < 16:
            net = self.alias[net]
            seen += 1
        return net


def classify(netlist, macros):
    cells = netlist.cells
    kinds = {}
    flops = {name for name, (master, _) in cells.items() if FLOP.match(master)}
    gates = {name for name, (master, _) in cells.items() if master.startswith("ICG")}
    blocks = {name for name, (master, _) in cells.items() if macros[master].kind.startswith("BLOCK")}

    output_net = netlist.output_net

    def driver(net):
        found = netlist.drivers.get(net)
        return found[0] if found else None

    # flop output nets and their QN inverters
    qn_nets = {}
    for name in flops:
        master, pins = cells[name]
        for pin in ("QN", "Q"):
            if pin in pins:
                qn_nets[pins[pin]] = name
    qn_inverters = {}
    for name, (master, pins) in cells.items():
        if master.startswith("INV") and pins.get("A") in qn_nets:
            qn_inverters[name] = qn_nets[pins["A"]]
    value_of = dict(qn_nets)
    for name, flop in qn_inverters.items():
        value_of[output_net(name)] = flop

    d_cells = {}
    for name in flops:
        master, pins = cells[name]
        source = driver(pins.get("D"))
        if source and source not in flops and source not in blocks:
            d_cells[source] = name

    def reads_flop(name, flop, depth):
        master, pins = cells[name]
        for pin, net in pins.items():
            if macros[master].pins.get(pin, [""])[0] != "INPUT":
                continue
            if value_of.get(net) == flop:
                return True
            source = driver(net)
            if depth and source and source not in flops and source not in blocks and reads_flop(source, flop, depth - 1):
                return True
        return False

    # read selects: two or more inputs from one array's flops or from read selects, to a fixed point
    read_select = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in cells.items():
            if name in read_select or name in flops or name in gates or name in blocks or name in d_cells:
                continue
            if name in qn_inverters or not re.match(r"^(AO|OA|AND|OR|NAND|NOR|A2O|O2A)", master):
                continue
            arrays = collections.Counter()
            selects = 0
            for pin, net in pins.items():
                if macros[master].pins.get(pin, [""])[0] != "INPUT":
                    continue
                if net in value_of:
                    arrays[group_of(value_of[net])] += 1
                elif driver(net) in read_select:
                    selects += 1
            if selects + (max(arrays.values()) if arrays else 0) >= 2 and (selects or arrays):
                if selects or any(count >= 2 for count in arrays.values()):
                    read_select.add(name)
                    changed = True

    for name, (master, pins) in cells.items():
        macro = macros[master]
        if name in flops:
            kinds[name] = "flop"
        elif name in blocks:
            kinds[name] = "macro"
        elif name in gates:
            kinds[name] = "clock gate"
        elif master.startswith("TAPCELL") or master.startswith("TIE"):
            kinds[name] = "tap / tie"
        elif macro.kind == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
            kinds[name] = "filler"
        elif re.match(r"^hold\d+$", name.lstrip("\\")):
            kinds[name] = "hold buffer"
        elif CLOCK_NAME.match(name.lstrip("\\")) or (output_net(name) or "").startswith("clknet"):
            kinds[name] = "clock tree"
        elif REPAIR.match(name.lstrip("\\")):
            kinds[name] = "repair buffer"
        elif name in qn_inverters:
            kinds[name] = "QN inverter"
        elif name in d_cells:
            flop = d_cells[name]
            hold = flop_kind(flop) == "enable" and reads_flop(name, flop, 2)
            kinds[name] = "hold mux at D" if hold else "other D logic"
        elif name in read_select:
            kinds[name] = "read select"
        else:
            kinds[name] = "other logic"
    return kinds, flops, qn_inverters


def hold_class(netlist, macros, name, kinds):
    cells = netlist.cells

    def input_net(inst):
        master, pins = cells[inst]
        for pin, net in pins.items():
            if macros[master].pins.get(pin, ["", ""])[0] == "INPUT" and macros[master].pins[pin][1] == "SIGNAL":
                return net
        return None

    output_net = netlist.output_net
    source = "none"
    net = input_net(name)
    for _ in range(64):
        found = netlist.drivers.get(net)
        if not found:
            base = re.sub(r"\[\d+\]$", "", (net or "").lstrip("\\").strip())
            source = "port" if base in netlist.inputs else "none"
            break
        inst = found[0]
        if kinds.get(inst) == "hold buffer":
            net = input_net(inst)
            continue
        master = cells[inst][0]
        if inst.lstrip("\\").startswith("port_buffer"):
            source = "port"
        elif FLOP.match(master):
            source = "flop"
        elif macros[master].kind.startswith("BLOCK"):
            source = "memory"
        else:
            source = "logic"
        break
    ends = []
    pending = [output_net(name)]
    while pending:
        net = pending.pop()
        for inst, pin in netlist.loads.get(net, []):
            if kinds.get(inst) == "hold buffer":
                pending.append(output_net(inst))
            else:
                ends.append((pin, macros[cells[inst][0]].kind.startswith("BLOCK")))
    if source == "port":
        return "port input"
    if any(block for _, block in ends):
        return "memory"
    if source == "flop" and ends and all(pin == "SI" for pin, _ in ends):
        return "scan shift"
    if source == "flop":
        return "flop to flop"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="gate-level Verilog")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the outline (the floorplan's)")
    parser.add_argument("--settings", required=True, help="the flow's settings file, which names the LEFs")
    parser.add_argument("--label", default="", help="name of the netlist in the report")
    parser.add_argument("--groups", type=int, default=12, help="register groups listed")
    parser.add_argument("--hold-list", help="cell,class,stage rows of scripts/hold_classes.tcl (HOLD_LIST), "
                                            "which split the hold buffers by class")
    args = parser.parse_args()
    try:
        settings = layout_files.read_settings(args.settings, ["tech_lef", "cell_lefs", "macro_lefs"],
                                              layout_files.platform_dir())
        lefs = [settings.get("tech_lef", "")] + [path for key in ("cell_lefs", "macro_lefs")
                                                  for path in layout_files.tcl_list(settings.get(key, ""))]
        macros = layout_files.read_lefs(lefs)
        design = layout_files.read_def(args.def_file, layout_files.read_sites(lefs))
        x0, y0, x1, y1 = design.core()
        core = design.um(x1 - x0) * design.um(y1 - y0)
        macro_area = 0.0
        for component in design.components.values():
            macro = macros.get(component.master)
            if macro is not None and macro.kind.startswith("BLOCK"):
                macro_area += macro.area
        if not macro_area:
            raise layout_files.CannotRun(f"no macro placed in {args.def_file}")
        free = core - macro_area
        netlist = Netlist(args.netlist, macros)
        kinds, flops, _ = classify(netlist, macros)
        hold_classes = {}
        if args.hold_list:
            hold_classes = read_hold_list(args.hold_list)
            holds = [name.lstrip("\\") for name, kind in kinds.items() if kind == "hold buffer"]
            check_hold_list(hold_classes, holds, args.hold_list, args.netlist)
    except layout_files.CannotRun as error:
        print(f"FAIL area inventory: cannot run ({error})")
        return 2

    # units of combinational cells: nearest register, gate or macro in the fan-out
    unit = {}
    for name, kind in kinds.items():
        if kind in ("flop", "clock gate", "macro"):
            unit[name] = unit_of(name)
    frontier = [name for name in unit]
    while frontier:
        following = []
        for name in frontier:
            master, pins = netlist.cells[name]
            for pin, net in pins.items():
                if macros[master].pins.get(pin, [""])[0] != "INPUT":
                    continue
                found = netlist.drivers.get(net)
                if found and found[0] not in unit:
                    unit[found[0]] = unit[name]
                    following.append(found[0])
        frontier = following
    for name in kinds:
        unit.setdefault(name, "ports")

    def area(name):
        return macros[netlist.cells[name][0]].area

    def points(value):
        return 100.0 * value / free

    label = args.label or args.netlist
    total = sum(area(name) for name, kind in kinds.items() if kind not in ("macro", "filler"))
    print(f"area inventory of {label}")
    print(f"free area {free:.1f} um2 (core {core:.1f} less macros {macro_area:.1f}, from {args.def_file});"
          f" 1 point = {free / 100:.1f} um2")
    print(f"standard cells {sum(1 for k in kinds.values() if k not in ('macro', 'filler'))}, {total:.1f} um2,"
          f" {points(total):.2f} points")
    # the hold buffer row splits by the list's classes where a list is given
    order = ["flop", "hold mux at D", "other D logic", "QN inverter", "read select", "other logic", "clock gate",
             "clock tree", "repair buffer", "hold buffer", "tap / tie"]
    by_class = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in kinds.items():
        if kind == "hold buffer" and hold_classes:
            hold = hold_classes[name.lstrip("\\")]
            kind = f"hold buffer, {hold}"
        by_class[kind][0] += 1
        by_class[kind][1] += area(name)
    if hold_classes:
        position = order.index("hold buffer")
        order[position:position + 1] = [f"hold buffer, {name}" for name in hold_class_order(hold_classes)]
    width = max(16, max(len(kind) for kind in order) + 2)
    print()
    print(f"{'class':<{width}}{'cells':>8}{'um2':>10}{'points':>8}")
    for kind in order:
        count, value = by_class.get(kind, [0, 0.0])
        print(f"{kind:<{width}}{count:>8}{value:>10.1f}{points(value):>8.2f}")

    print()
    print("flops by kind")
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for name in flops:
        by_kind[flop_kind(name)][0] += 1
        by_kind[flop_kind(name)][1] += area(name)
    for kind, (count, value) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        print(f"{kind:<16}{count:>8}{value:>10.1f}{points(value):>8.2f}")

    holds = [name for name, kind in kinds.items() if kind == "hold buffer"]
    if holds and not hold_classes:
        print()
        print("hold buffers by class")
        by_hold = collections.defaultdict(lambda: [0, 0.0])
        for name in holds:
            hold = hold_class(netlist, macros, name, kinds)
            by_hold[hold][0] += 1
            by_hold[hold][1] += area(name)
        for kind in ("scan shift", "port input", "flop to flop", "logic", "memory"):
            count, value = by_hold.get(kind, [0, 0.0])
            print(f"{kind:<16}{count:>8}{value:>10.1f}{points(value):>8.2f}")

    print()
    columns = ["flop", "hold mux at D", "other D logic", "QN inverter", "read select", "other logic", "clock gate"]
    short = ["flop", "holdmux", "D logic", "QN inv", "read sel", "logic", "gates"]
    print(f"um2 by unit{'':<8}" + "".join(f"{title:>9}" for title in short) + f"{'rest':>9}{'total':>9}{'points':>8}")
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, kind in kinds.items():
        if kind in ("macro", "filler"):
            continue
        table[unit[name]][kind if kind in columns else "rest"] += area(name)
    for name in sorted(table, key=lambda key: (-round(sum(table[key].values()), 3), key)):
        row = table[name]
        value = sum(row.values())
        print(f"{name:<19}" + "".join(f"{row[kind]:>9.1f}" for kind in columns) + f"{row['rest']:>9.1f}"
              f"{value:>9.1f}{points(value):>8.2f}")

    print()
    print(f"largest register groups (of {len({group_of(name) for name in flops})})")
    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name in flops:
        groups[group_of(name)][flop_kind(name)] += area(name)
        counts[group_of(name)] += 1
    dcell = collections.defaultdict(float)
    for name, (master, pins) in netlist.cells.items():
        if name in flops:
            found = netlist.drivers.get(pins.get("D"))
            if found and kinds.get(found[0]) in ("hold mux at D", "other D logic"):
                dcell[group_of(name)] += area(found[0])
    for group in sorted(groups, key=lambda key: (-round(sum(groups[key].values()), 3), key))[:args.groups]:
        kinds_text = ", ".join(f"{kind} {value:.1f}" for kind, value in sorted(groups[group].items()))
        print(f"  {group:<48}{counts[group]:>6} flops  {sum(groups[group].values()):>8.1f} um2 ({kinds_text});"
              f" D cells {dcell[group]:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
