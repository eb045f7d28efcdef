#!/usr/bin/env python3
"""Greatest distance from a cell of the lite_clk domain to the nearest spare lite_clk flop."""

import argparse
import fnmatch
import math
import sys

import layout_files

CLOCK = "lite_clk"
SPARE = "spare_"
SPARE_FLOP = f"_flop_{CLOCK}"


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        for net, (connections, _) in design.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def pins(self, instance):
        return self.macros[self.design.components[instance].master].pins

    def clocked(self, instance):
        return any(use == "CLOCK" for _, use in self.pins(instance).values())

    def nets_of(self, instance, direction, signal_only=False):
        return [self.pin_net[(instance, pin)] for pin, (way, use) in self.pins(instance).items()
                if way == direction and (instance, pin) in self.pin_net and (use == "SIGNAL" or not signal_only)]

    def centre(self, instance):
        component = self.design.components[instance]
        x0, y0, x1, y1 = self.design.box(component, self.macros[component.master])
        return (x0 + x1) / 2 / self.design.units, (y0 + y1) / 2 / self.design.units


def clock_sinks(netlist, root):
    """Registers, spare flops and tree cells below the clock port's net."""
    registers, spares, tree = set(), set(), set()
    pending, seen = [root], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.design.nets[net][0]:
            if instance == "PIN":
                continue
            way, use = netlist.pins(instance)[pin]
            if way != "INPUT":
                continue
            # a clock gate passes the clock on from GCLK
            if use == "CLOCK" and "GCLK" not in netlist.pins(instance):
                (spares if instance.startswith(SPARE) else registers).add(instance)
            else:
                tree.add(instance)
                pending += netlist.nets_of(instance, "OUTPUT")
    return registers, spares, tree


def cone(netlist, starts, gate, forward):
    """Gates reached from the start nets through gates alone."""
    into, out_of = ("INPUT", "OUTPUT") if forward else ("OUTPUT", "INPUT")
    reached = set()
    pending, seen = list(starts), set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.design.nets[net][0]:
            if instance == "PIN" or instance in reached or not gate(instance):
                continue
            if netlist.pins(instance)[pin][0] != into:
                continue
            reached.add(instance)
            pending += netlist.nets_of(instance, out_of, signal_only=True)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF, with its nets")
    parser.add_argument("--settings", required=True, help="the flow's settings file, which names the LEFs")
    parser.add_argument("--ports", default="s_axil_*", help="pattern of the ports timed on lite_clk")
    parser.add_argument("--limit", type=float, help="greatest distance allowed, um")
    parser.add_argument("--list", type=int, default=5, help="farthest cells to list")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        settings = layout_files.read_settings(args.settings, ["tech_lef", "cell_lefs", "macro_lefs"],
                                              layout_files.platform_dir())
        lefs = [settings.get("tech_lef", "")] + [path for name in ("cell_lefs", "macro_lefs")
                                                  for path in layout_files.tcl_list(settings.get(name, ""))]
        macros = layout_files.read_lefs(lefs)
        design = layout_files.read_def(args.def_file, layout_files.read_sites(lefs), nets=True)
    except layout_files.CannotRun as error:
        print(f"FAIL lite spare reach: cannot run ({error})")
        return 2

    missing = sorted({component.master for component in design.components.values()} - set(macros))
    if missing:
        print(f"FAIL lite spare reach: cannot run (no LEF for {', '.join(missing[:3])})")
        return 2
    netlist = Netlist(design, macros)
    root = netlist.pin_net.get(("PIN", CLOCK))
    if root is None:
        print(f"FAIL lite spare reach: cannot run ({args.def_file} has no net on the {CLOCK} port)")
        return 2

    registers, spares, tree = clock_sinks(netlist, root)
    if not registers or not spares:
        print(f"FAIL lite spare reach: cannot run ({len(registers)} {CLOCK} registers and "
              f"{len(spares)} spare {CLOCK} flops in {args.def_file})")
        return 2

    # gates of the domain lie on a path that starts and ends at its registers or ports
    def gate(instance):
        macro = macros[design.components[instance].master]
        return (layout_files.standard_cell(macro) and not netlist.clocked(instance)
                and instance not in tree and not instance.startswith(SPARE))

    ports = [name for name in design.pins if fnmatch.fnmatch(name, args.ports) and ("PIN", name) in netlist.pin_net]
    inputs = [netlist.pin_net[("PIN", name)] for name in ports if design.pins[name]["direction"] == "INPUT"]
    outputs = [netlist.pin_net[("PIN", name)] for name in ports if design.pins[name]["direction"] == "OUTPUT"]
    if not inputs or not outputs:
        print(f"FAIL lite spare reach: cannot run (ports {args.ports} give {len(inputs)} inputs "
              f"and {len(outputs)} outputs)")
        return 2
    launched = inputs + [net for register in registers for net in netlist.nets_of(register, "OUTPUT")]
    captured = outputs + [net for register in registers
                          for net in netlist.nets_of(register, "INPUT", signal_only=True)]
    gates = cone(netlist, launched, gate, True) & cone(netlist, captured, gate, False)

    flops = [(name, netlist.centre(name)) for name in spares if name.endswith(SPARE_FLOP)]
    if len(flops) != len(spares):
        print(f"FAIL lite spare reach: cannot run ({len(spares) - len(flops)} spare cells on {CLOCK} "
              f"are not named *{SPARE_FLOP})")
        return 2

    reach = []
    for name in registers | gates:
        x, y = netlist.centre(name)
        distance, flop = min((math.hypot(x - fx, y - fy), flop) for flop, (fx, fy) in flops)
        reach.append((distance, name, flop))
    reach.sort(reverse=True)

    distance, name, flop = reach[0]
    x, y = netlist.centre(name)
    print(f"lite_clk spare reach of {args.label or args.def_file}")
    print(f"{CLOCK} logic: {len(registers)} registers and {len(gates)} gates, "
          f"{len(tree)} clock tree cells left out; {len(flops)} spare {CLOCK} flops")
    for distance_um, cell, nearest in reach[:args.list]:
        cell_x, cell_y = netlist.centre(cell)
        print(f"  {distance_um:7.1f} um  {cell} ({design.components[cell].master} at {cell_x:.1f}, {cell_y:.1f}) "
              f"to {nearest}")
    print(f"greatest distance {distance:.1f} um, {name} at {x:.1f}, {y:.1f}")
    if args.limit is not None and distance > args.limit:
        print(f"FAIL lite spare reach: {distance:.1f} um over the limit of {args.limit:.1f} um")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
