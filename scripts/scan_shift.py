#!/usr/bin/env python3
"""Shifts a pseudo-random pattern through every scan chain of a stitched netlist and checks each bit at scan_out."""

import argparse
import os
import re
import sys

import gate_sim


def read_chains(path):
    chains = []
    flops = 0
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            index, port_in, port_out, clock, length, inversions = words[1:7]
            bit_in = int(re.fullmatch(r"scan_in\[(\d+)\]", port_in).group(1))
            bit_out = int(re.fullmatch(r"scan_out\[(\d+)\]", port_out).group(1))
            chains.append((int(index), bit_in, bit_out, clock, int(length), int(inversions)))
        elif words[0] == "flop":
            flops += 1
    if not chains:
        raise gate_sim.CannotRun(f"{path} lists no chain")
    if flops and flops != sum(chain[4] for chain in chains):
        raise gate_sim.CannotRun(f"{path}: {flops} flop lines against chain lengths of {sum(c[4] for c in chains)}")
    return chains


def testbench(ports, chains, top):
    longest = max(chain[4] for chain in chains)
    cycles = 2 * longest + 64
    values = {"scan_en": 1, "scan_mode": 1, "rst_n": 1, "lite_rst_n": 1}
    declared, connections = gate_sim.declarations(ports, values)
    names = {name for _, _, name in ports}
    for needed in ("clk", "lite_clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if needed not in names:
            raise gate_sim.CannotRun(f"the netlist's {top} has no port {needed}")
    table = ", ".join(f"'{{{index}, {bit_in}, {bit_out}, {length}, {inversions % 2}}}"
                      for index, bit_in, bit_out, _, length, inversions in chains)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
{declared}
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  // chain, scan_in bit, scan_out bit, length, inversion
  localparam int CHAIN [CHAINS][5] = '{{{table}}};

  {top} dut (
{connections}
  );

  always #5 clk = ~clk;
  always #5 lite_clk = ~lite_clk;

  bit pattern [CHAINS][CYCLES];
  int checked = 0;
  int wrong = 0;

  initial begin
    bit [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e3779b9 ^ (k * 32'h01000193);
      for (int n = 0; n < CYCLES; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][n] = state[0];
      end
    end

    for (int k = 0; k < CHAINS; k++)
      scan_in[CHAIN[k][1]] = pattern[k][0];
    for (int n = 1; n < CYCLES; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= CHAIN[k][3]) begin
          logic expected;
          expected = pattern[k][n - CHAIN[k][3]] ^ CHAIN[k][4][0];
          checked++;
          if (scan_out[CHAIN[k][2]] !== expected) begin
            wrong++;
            if (wrong <= 20)
              $display("scan_shift: chain %0d shift %0d expected %b got %b", CHAIN[k][0], n, expected,
                       scan_out[CHAIN[k][2]]);
          end
        end
        scan_in[CHAIN[k][1]] = pattern[k][n];
      end
    end
    $display("scan_shift: %0d bits checked, %0d wrong", checked, wrong);
    $finish;
  end
endmodule
""", sum(cycles - chain[4] for chain in chains)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="chain file written by the stitch step")
    parser.add_argument("--top", default="ppe_tile")
    parser.add_argument("--work", default="build/scan/shift", help="folder for the testbench and log")
    parser.add_argument("--cell-models", help="kit cell model folder (default: the platform's)")
    parser.add_argument("--simulator", help="simulator command that takes -f FILE and --top (default: $SIM)")
    args = parser.parse_args()

    try:
        command = gate_sim.simulator(args.simulator)
        chains = read_chains(args.chains)
        flops = sum(chain[4] for chain in chains)
        print(f"read: chains {args.chains} ({len(chains)} chains, {flops} flops, lengths "
              f"{min(c[4] for c in chains)} to {max(c[4] for c in chains)})")
        print(f"read: netlist {args.netlist}, top {args.top}")
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        ports = gate_sim.netlist_ports(args.netlist, args.top)
        models = gate_sim.write_cell_models(gate_sim.kit_model_dir(args.cell_models), os.path.join(work, "cells"),
                                            gate_sim.netlist_cells(args.netlist))
        print(f"read: cell models from {gate_sim.kit_model_dir(args.cell_models)}, SRAM models from models/")
        text, expected = testbench(ports, chains, args.top)
        bench = os.path.join(work, "scan_shift_tb.sv")
        with open(bench, "w") as out:
            out.write(text)
        timescale = os.path.join(work, "timescale.v")
        with open(timescale, "w") as out:
            out.write("`timescale 1ns/1ps\n")
        files = models + [timescale] + gate_sim.macro_models() + [os.path.abspath(args.netlist), bench]
        status, log, log_path = gate_sim.run(command, files, "scan_shift_tb", work, "scan_shift.log")
    except (gate_sim.CannotRun, OSError, AttributeError, ValueError) as error:
        print(f"FAIL scan shift: cannot run ({error})")
        return 2

    for line in log.splitlines():
        if line.startswith("scan_shift: chain"):
            print(line)
    result = re.search(r"scan_shift: (\d+) bits checked, (\d+) wrong", log)
    if not result:
        print(f"FAIL scan shift: the simulation ended with status {status} and no result (see {log_path})")
        return 2
    checked, wrong = int(result.group(1)), int(result.group(2))
    if status != 0 or wrong or checked != expected:
        print(f"FAIL scan shift: {wrong} of {checked} bits wrong at scan_out, {expected} expected, "
              f"simulator status {status} (see {log_path})")
        return 1
    print(f"PASS scan shift: {len(chains)} chains, {flops} flops, {checked} bits checked at scan_out, none wrong")
    return 0


if __name__ == "__main__":
    sys.exit(main())
