#!/usr/bin/env python3
"""Holds a placed DEF, its scan chains and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import fnmatch
import re
import sys

import layout_files

ASPECT = 1.6
CHANNEL = 15.0
CHAINS = 16
# the requirements allow signals on M1 to M7, and the plan keeps signal wires on
# M2 to M7, so M1 may carry only the bottom of a via at a cell pin
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PIN_ACCESS_LAYER = "M1"
RESERVED_M7 = 1.0 / 3.0
FLUSH = 0.5
SETTINGS = ["utilization", "aspect", "channel", "macro_halo", "signal_layers", "pin_order", "pin_edges",
            "m7_group_tracks", "m7_reserved_tracks", "tech_lef", "cell_lefs", "macro_lefs"]
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7")
RESET_PORTS = ("rst_n", "lite_rst_n")


def plan_side(port):
    for pattern, side in (("hdr_in_*", "left"), ("hdr_out_*", "right"), ("lkup_*", "top")):
        if fnmatch.fnmatchcase(port, pattern):
            return side
    return "bottom"


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2])
    dy = max(second[1] - first[3], first[1] - second[3])
    return dx, dy


class Report:
    def __init__(self):
        self.failures = []

    def item(self, ok, text):
        print(f"  {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures.append(text.split(":")[0])


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains[int(words[1])] = {"in": words[2], "out": words[3], "clock": words[4], "length": int(words[5]),
                                     "flops": []}
        elif words[0] == "flop":
            chains[int(words[1])]["flops"].append(words[3])
    return chains


def check_chains(report, design, macros, chains):
    pins = {}
    for net, (connections, _) in design.nets.items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    loads = {}
    drivers = {}
    for net, (connections, _) in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            component = design.components.get(inst)
            macro = macros.get(component.master) if component else None
            direction = macro.pins.get(pin, ("", ""))[0] if macro else ""
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def source_port(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return ""
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = design.components[inst].master
            if master.startswith("ICG"):
                net = pins.get((inst, "CLK"))
            elif REPEATER.match(master):
                net = pins.get((inst, "A"))
            else:
                return ""
        return ""

    report.item(len(chains) == CHAINS, f"scan chains: {len(chains)}, {CHAINS} required")
    lite = [index for index, chain in chains.items() if chain["clock"] == "lite_clk"]
    report.item(len(lite) == 1, f"lite_clk chain: {len(lite)} chains declared on lite_clk, 1 required")
    core_lengths = [chain["length"] for chain in chains.values() if chain["clock"] == "clk"]
    if core_lengths:
        spread = max(core_lengths) - min(core_lengths)
        report.item(spread <= max(1, max(core_lengths) // 100),
                    f"clk chain lengths: {min(core_lengths)} to {max(core_lengths)} flops")

    # spare flops stay off the chains until a metal change, and even then
    scan_flops = {name for name, component in design.components.items()
                  if component.master.startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = sum(1 for name, component in design.components.items()
                      if component.master.startswith("SDFH") and name.startswith("spare_"))
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    report.item(set(listed) == scan_flops and len(listed) == len(scan_flops),
                f"chain membership: {len(listed)} flops listed, {len(scan_flops)} scan flops placed, "
                f"{spare_flops} spare flops left off")

    # the two-engine derivative has up to eleven repeaters and delay cells
    # between a chain's last flop and its scan-out pin
    def reach(net, inverted=False):
        """Loads behind a net through repeaters, each with its inversion."""
        found = {}
        pending = [(net, inverted, 0)]
        while pending:
            current, parity, depth = pending.pop()
            if current is None or depth > 32:
                continue
            for connection in design.nets.get(current, ([], set()))[0]:
                if connection[0] == "PIN":
                    found[connection] = parity
            for inst, pin in loads.get(current, []):
                master = design.components[inst].master
                if REPEATER.match(master) and (inst, "Y") in pins:
                    pending.append((pins[(inst, "Y")], parity ^ master.startswith(("INV", "CKINV")), depth + 1))
                else:
                    found[(inst, pin)] = parity
        return found

    broken = []
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        if len(flops) != chain["length"] or not flops:
            broken.append(f"chain {index} lists {len(flops)} flops for a length of {chain['length']}")
            continue
        steps = [(("PIN", chain["in"]), design.pins.get(chain["in"], {}).get("net"), (flops[0], "SI"))]
        steps += [((previous, "QN"), pins.get((previous, "QN")), (flop, "SI")) for previous, flop in zip(flops, flops[1:])]
        steps.append(((flops[-1], "QN"), pins.get((flops[-1], "QN")), ("PIN", chain["out"])))
        for source, net, target in steps:
            parity = reach(net).get(target)
            if parity is None:
                broken.append(f"chain {index}: {' '.join(source)} does not reach {' '.join(target)}")
                break
            if parity:
                broken.append(f"chain {index}: an inversion between {' '.join(source)} and {' '.join(target)} "
                              "that the chain file does not count")
                break
        if source_port(pins.get((flops[-1], "D"))) in RESET_PORTS:
            broken.append(f"chain {index} ends on a synchronizer's first stage, {flops[-1]}")
        clocks = {source_port(pins.get((flop, "CLK"))) for flop in flops}
        if clocks != {chain["clock"]}:
            broken.append(f"chain {index} is clocked from {', '.join(sorted(clocks))}, not {chain['clock']} alone")
    for text in broken[:10]:
        print(f"       {text}")
    report.item(not broken, f"chain connections and clocks in the DEF: {len(broken)} faults")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings file")
    parser.add_argument("--chains", required=True, help="chain file of the stitch step")
    parser.add_argument("--lef", nargs="*", help="LEFs (default: those named in the settings)")
    parser.add_argument("--planned-utilization", type=float, default=46.0,
                        help="percent: 46 for the base revision, 50 for the flow-hash revision")
    args = parser.parse_args()

    report = Report()
    try:
        settings = layout_files.read_settings(args.settings, SETTINGS, layout_files.platform_dir())
        lefs = args.lef or ([settings.get("tech_lef", "")] + layout_files.tcl_list(settings.get("cell_lefs", ""))
                            + layout_files.tcl_list(settings.get("macro_lefs", "")))
        macros = layout_files.read_lefs(lefs)
        design = layout_files.read_def(args.def_file, layout_files.read_sites(lefs), nets=True)
        via_layers = layout_files.read_via_layers(lefs)
        via_layers.update(design.vias)
        unknown = sorted(via for via in design.placed_vias if via not in via_layers)
        if unknown:
            raise layout_files.CannotRun(f"no definition for the vias {', '.join(unknown[:5])}")
        chains = read_chains(args.chains)
        share, cell_area, core_area, macro_area, cells = layout_files.utilization(design, macros)
    except (layout_files.CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL floorplan check: cannot run ({error})")
        return 2
    print(f"read: {args.def_file} ({len(design.components)} components, {len(design.pins)} pins, "
          f"{len(design.nets)} nets), {args.chains} ({len(chains)} chains), {args.settings}, {len(lefs)} LEFs")

    print("settings")
    missing = [name for name in ("utilization", "aspect", "channel", "macro_halo", "signal_layers",
                                 "m7_group_tracks", "m7_reserved_tracks") if name not in settings]
    report.item(not missing, f"settings present: {', '.join(missing) or 'all'}{' missing' if missing else ''}")
    if missing:
        print("FAIL floorplan check: the settings lack " + ", ".join(missing))
        return 2
    target = 100.0 * float(settings["utilization"])
    report.item(abs(target - args.planned_utilization) < 1e-6,
                f"utilization setting: {target:g}%, {args.planned_utilization:g}% planned")
    report.item(abs(float(settings["aspect"]) - ASPECT) < 1e-6, f"aspect setting: {settings['aspect']}, {ASPECT} planned")
    report.item(float(settings["channel"]) >= CHANNEL, f"channel setting: {settings['channel']} um, at least {CHANNEL}")
    halo = float(settings["macro_halo"])
    report.item(halo > 0, f"macro keep-out setting: {halo:g} um")
    low, _, high = settings["signal_layers"].partition("-")
    report.item((low, high) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
                f"signal layers setting: {settings['signal_layers']}, M2-M7 planned")
    reserved = float(settings["m7_reserved_tracks"]) / float(settings["m7_group_tracks"])
    report.item(abs(reserved - RESERVED_M7) < 1e-6,
                f"reserved M7 tracks setting: {settings['m7_reserved_tracks']} of every {settings['m7_group_tracks']}")
    edges = layout_files.tcl_list(settings.get("pin_order") or settings.get("pin_edges") or "")
    wrong = []
    for edge, patterns in zip(edges[0::2], edges[1::2]):
        for pattern in layout_files.tcl_list(patterns):
            if plan_side(pattern.replace("[*]", "")) != edge:
                wrong.append(f"{pattern} on {edge}")
    report.item(bool(edges) and not wrong, f"pin edges setting: {', '.join(wrong) or 'as planned'}")

    print("outline")
    die = design.die
    width, height = design.um(die[2] - die[0]), design.um(die[3] - die[1])
    report.item(abs(width / height - ASPECT) <= 0.005 * ASPECT,
                f"die aspect: {width:.3f} x {height:.3f} um, {width / height:.4f}:1")
    # the bound on this figure is the utilization check's
    print(f"  note utilization: {100.0 * share:.1f}% ({cell_area:.0f} um2 of cells in "
          f"{core_area - macro_area:.0f} um2), judged by scripts/utilization.py")

    print("macros")
    core = design.core()
    boxes = {}
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if macro is None:
            print(f"FAIL floorplan check: cannot run (no LEF for {component.master})")
            return 2
        if macro.kind.startswith("BLOCK"):
            boxes[name] = design.box(component, macro)
            report.item(component.orient in ("N", "FN"),
                        f"orientation {name}: {component.orient} ({ {'N': 'R0', 'FN': 'MY'}.get(component.orient, 'not R0 or MY')})")
    report.item(len(boxes) > 0, f"macros found: {len(boxes)}")
    faults = []
    names = sorted(boxes)
    for name in names:
        box = boxes[name]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"{name} lies outside the core")
        for edge, distance in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                               ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            distance = design.um(distance)
            if FLUSH < distance < CHANNEL:
                faults.append(f"{name} is {distance:.2f} um from the {edge} core edge")
    for position, name in enumerate(names):
        for other in names[position + 1:]:
            dx, dy = (design.um(value) for value in gap(boxes[name], boxes[other]))
            if dx < 0 and dy < 0:
                faults.append(f"{name} overlaps {other}")
            elif dy < 0 and FLUSH < dx < CHANNEL:
                faults.append(f"{name} and {other} leave a channel of {dx:.2f} um")
            elif dx < 0 and FLUSH < dy < CHANNEL:
                faults.append(f"{name} and {other} leave a channel of {dy:.2f} um")
    for text in faults[:10]:
        print(f"       {text}")
    report.item(not faults, f"macros in the core, flush or {CHANNEL:g} um apart: {len(faults)} faults")

    # Cells are judged only once legalized, because global placement spreads
    # them over the keep-out and only the rows hold them out of it.
    margin = round((halo - 0.01) * design.units)
    row_bottoms = {row[1] for row in design.rows}
    cells = [(name, component) for name, component in design.components.items()
             if layout_files.standard_cell(macros[component.master]) and component.status in ("PLACED", "FIXED")]
    legal = sum(component.y in row_bottoms for _, component in cells) >= 0.999 * len(cells)
    intruders = []
    for name, component in cells if legal else []:
        cell = design.box(component, macros[component.master])
        for macro_name, box in boxes.items():
            dx, dy = gap(cell, box)
            if dx < margin and dy < margin:
                intruders.append(f"{name} within {halo:g} um of {macro_name}")
                break
    rows_inside = sum(1 for row in design.rows for box in boxes.values()
                      if gap(row, box)[0] < margin and gap(row, box)[1] < 0)
    for text in intruders[:5]:
        print(f"       {text}")
    judged = f"{len(intruders)} cells" if legal else "cells not legalized yet, not judged,"
    report.item(not intruders and not rows_inside,
                f"keep-out of {halo:g} um around macros: {judged} {rows_inside} row pieces inside")

    print("pins")
    misplaced = []
    unplaced = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(distances, key=distances.get)
        if side != plan_side(name):
            misplaced.append(f"{name} on the {side} edge")
    for text in misplaced[:10]:
        print(f"       {text}")
    report.item(not unplaced, f"pins placed: {len(design.pins) - len(unplaced)} of {len(design.pins)}")
    report.item(not misplaced, f"pin edges by interface: {len(misplaced)} pins on the wrong edge")

    print("routing layers")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    blocked = sum((box[2] - box[0]) * (box[3] - box[1]) for kind, layer, box in design.blockages
                  if kind == "LAYER" and layer == "M7")
    report.item(abs(blocked / die_area - RESERVED_M7) <= 0.01,
                f"M7 reserved for the lookup bus: {100 * blocked / die_area:.1f}% of the die, a third planned")
    wired = set()
    stray = {}
    for net, (_, layers) in design.nets.items():
        wired.update(layers)
        for layer in layers:
            if re.fullmatch(r"M\d+", layer) and layer not in SIGNAL_LAYERS:
                stray.setdefault(f"{layer} wire or patch", net)
    pin_access = 0
    for via, (count, net) in design.placed_vias.items():
        metals = sorted((layer for layer in via_layers[via] if re.fullmatch(r"M\d+", layer)),
                        key=lambda layer: int(layer[1:]))
        for layer in metals:
            if layer == PIN_ACCESS_LAYER and layer == metals[0]:
                pin_access += count
            elif layer not in SIGNAL_LAYERS:
                stray.setdefault(f"{layer} of {via}", net)
    for what, net in sorted(stray.items())[:10]:
        print(f"       {what} in net {net}")
    wires = f"wires on {', '.join(sorted(wired))}" if wired else "no wires yet"
    report.item(not stray, f"signal wiring: {wires}, {pin_access} vias up from {PIN_ACCESS_LAYER}"
                           f"{'; outside M2-M7: ' + ', '.join(sorted(stray)) if stray else ''}")

    print("scan")
    check_chains(report, design, macros, chains)

    if report.failures:
        print(f"FAIL floorplan check: {len(report.failures)} items ({', '.join(report.failures[:6])})")
        return 1
    print(f"PASS floorplan check: utilization {100.0 * share:.1f}%, {len(boxes)} macros, {len(design.pins)} pins, "
          f"{len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
