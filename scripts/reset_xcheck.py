#!/usr/bin/env python3
"""Four-state simulation from power-up: no control output of ppe_tile may be unknown once both resets have acted."""

import argparse
import glob
import os
import re
import sys

import gate_sim

CONTROLS = [
    "hdr_in_tready", "hdr_out_tvalid", "hdr_out_tlast", "lkup_req_valid",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
]

# idle inputs: no traffic offered, every response taken
IDLE = {"hdr_out_tready": 1, "lkup_req_ready": 1, "s_axil_bready": 1, "s_axil_rready": 1}

RESET_CYCLES = 32
SETTLE_CYCLES = 24
AFTER_CYCLES = 32


def testbench(ports, top):
    names = {name for _, _, name in ports}
    missing = [name for name in CONTROLS + ["clk", "lite_clk", "rst_n", "lite_rst_n"] if name not in names]
    if missing:
        raise gate_sim.CannotRun(f"{top} has no port {', '.join(missing)}")
    declared, connections = gate_sim.declarations(ports, IDLE)
    checks = "\n".join(
        f"      if ($isunknown({name})) begin\n"
        f"        unknown++;\n"
        f"        if (first[{index}] < 0) first[{index}] = cycle;\n"
        f"      end"
        for index, name in enumerate(CONTROLS))
    report = "\n".join(
        f"    if (first[{index}] >= 0) $display(\"reset_xcheck: {name} unknown from core cycle %0d\", first[{index}]);"
        for index, name in enumerate(CONTROLS))
    return f"""`timescale 1ps/1ps
module reset_xcheck_tb;
{declared}

  // lite_clk rises with every other rising edge of clk
  initial forever #588 clk = ~clk;
  initial begin
    #588;
    forever begin
      lite_clk = ~lite_clk;
      #1176;
    end
  end

  {top} dut (
{connections}
  );

  int unknown = 0;
  int samples = 0;
  int first [{len(CONTROLS)}];

  initial begin
    rst_n = 0;
    lite_rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    foreach (first[index]) first[index] = -1;
    for (int cycle = 0; cycle < {RESET_CYCLES + AFTER_CYCLES}; cycle++) begin
      @(negedge clk);
      if (cycle == {RESET_CYCLES}) begin
        rst_n = 1;
        lite_rst_n = 1;
      end
      if (cycle < {SETTLE_CYCLES}) continue;
      samples++;
{checks}
    end
{report}
    $display("reset_xcheck: %0d samples of %0d outputs, %0d unknown", samples, {len(CONTROLS)}, unknown);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="gate-level netlist (kit cell models are added)")
    source.add_argument("--rtl", nargs="+",
                        help="RTL and model files, or one .f list of them (default: rtl/*.sv and models/*.sv)")
    parser.add_argument("--top", default="ppe_tile")
    parser.add_argument("--work", default="build/scan/reset", help="folder for the testbench and log")
    parser.add_argument("--cell-models", help="kit cell model folder (default: the platform's)")
    parser.add_argument("--simulator", help="simulator command that takes -f FILE and --top (default: $SIM)")
    args = parser.parse_args()

    try:
        command = gate_sim.simulator(args.simulator)
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        timescale = os.path.join(work, "timescale.v")
        with open(timescale, "w") as out:
            out.write("`timescale 1ns/1ps\n")
        if args.netlist:
            ports = gate_sim.netlist_ports(args.netlist, args.top)
            models = gate_sim.write_cell_models(gate_sim.kit_model_dir(args.cell_models),
                                                os.path.join(work, "cells"), gate_sim.netlist_cells(args.netlist))
            files = models + [timescale] + gate_sim.macro_models() + [os.path.abspath(args.netlist)]
            what = f"netlist {args.netlist} with the kit's cell models"
        else:
            ports = gate_sim.TILE_PORTS
            sources = args.rtl or (sorted(glob.glob(os.path.join(gate_sim.PROJECT, "rtl", "*.sv")))
                                   + sorted(glob.glob(os.path.join(gate_sim.PROJECT, "models", "*.sv"))))
            if len(sources) == 1 and sources[0].endswith(".f"):
                sources = [line.strip() for line in open(sources[0]) if line.strip() and not line.startswith("#")]
            if not sources:
                raise gate_sim.CannotRun("no RTL files")
            files = [timescale] + [os.path.abspath(path) for path in sources]
            what = f"RTL, {len(sources)} files from {os.path.dirname(os.path.abspath(sources[0]))}"
        print(f"read: {what}, top {args.top}")
        bench = os.path.join(work, "reset_xcheck_tb.sv")
        with open(bench, "w") as out:
            out.write(testbench(ports, args.top))
        status, log, log_path = gate_sim.run(command, files + [bench], "reset_xcheck_tb", work, "reset_xcheck.log")
    except (gate_sim.CannotRun, OSError) as error:
        print(f"FAIL reset unknowns: cannot run ({error})")
        return 2

    for line in log.splitlines():
        if line.startswith("reset_xcheck:") and "unknown from" in line:
            print(line)
    result = re.search(r"reset_xcheck: (\d+) samples of (\d+) outputs, (\d+) unknown", log)
    if not result:
        print(f"FAIL reset unknowns: the simulation ended with status {status} and no result (see {log_path})")
        return 2
    samples, unknown = int(result.group(1)), int(result.group(3))
    window = f"core cycles {SETTLE_CYCLES} to {RESET_CYCLES - 1} in reset and {AFTER_CYCLES} after"
    if status != 0 or unknown or samples != RESET_CYCLES + AFTER_CYCLES - SETTLE_CYCLES:
        print(f"FAIL reset unknowns: {unknown} unknown values on {len(CONTROLS)} control outputs over {window}, "
              f"simulator status {status} (see {log_path})")
        return 1
    print(f"PASS reset unknowns: {len(CONTROLS)} control outputs known over {window}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
