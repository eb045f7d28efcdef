"""Shared parts of the gate-level simulations: kit cell models, ports and the simulator call."""

import glob
import os
import re
import shlex
import subprocess

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ppe_tile's ports as the interface document gives them, for testbenches on RTL
TILE_PORTS = [
    ("input", 1, "clk"), ("input", 1, "lite_clk"), ("input", 1, "rst_n"), ("input", 1, "lite_rst_n"),
    ("input", 1, "hdr_in_tvalid"), ("output", 1, "hdr_in_tready"), ("input", 256, "hdr_in_tdata"),
    ("input", 64, "hdr_in_tuser"), ("input", 1, "hdr_in_tlast"),
    ("output", 1, "hdr_out_tvalid"), ("input", 1, "hdr_out_tready"), ("output", 256, "hdr_out_tdata"),
    ("output", 64, "hdr_out_tuser"), ("output", 1, "hdr_out_tlast"),
    ("output", 1, "lkup_req_valid"), ("input", 1, "lkup_req_ready"), ("output", 160, "lkup_req_data"),
    ("input", 1, "lkup_rsp_valid"), ("input", 128, "lkup_rsp_data"), ("input", 8, "lkup_rsp_tag"),
    ("input", 1, "s_axil_awvalid"), ("output", 1, "s_axil_awready"), ("input", 16, "s_axil_awaddr"),
    ("input", 1, "s_axil_wvalid"), ("output", 1, "s_axil_wready"), ("input", 32, "s_axil_wdata"),
    ("input", 4, "s_axil_wstrb"), ("output", 1, "s_axil_bvalid"), ("input", 1, "s_axil_bready"),
    ("output", 2, "s_axil_bresp"), ("input", 1, "s_axil_arvalid"), ("output", 1, "s_axil_arready"),
    ("input", 16, "s_axil_araddr"), ("output", 1, "s_axil_rvalid"), ("input", 1, "s_axil_rready"),
    ("output", 32, "s_axil_rdata"), ("output", 2, "s_axil_rresp"),
    ("input", 1, "scan_en"), ("input", 1, "scan_mode"), ("input", 16, "scan_in"), ("output", 16, "scan_out"),
]

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class CannotRun(Exception):
    pass


def kit_model_dir(given):
    if given:
        return given
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def netlist_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{netlist} has no module {top}")
    ports = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    if not ports:
        raise CannotRun(f"{netlist}: no ports found in module {top}")
    return ports


def netlist_cells(netlist):
    cells = {}
    for cell, connections in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\((.*?)\);", open(netlist).read(),
                                        re.S | re.M):
        cells[cell] = cells.get(cell, False) or bool(connections.strip())
    return cells


def write_cell_models(source_dir, work, cells):
    """Copies of the kit's RVT models for every threshold voltage, with a clock-to-output delay on flops."""
    sources = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not sources:
        raise CannotRun(f"no kit cell models in {source_dir}")
    os.makedirs(work, exist_ok=True)
    files = []
    defined = set()
    for vt in ("R", "L", "SL"):
        for source in sources:
            text = open(source).read()
            if vt != "R":
                text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text)
            # The clock tree is made of zero-delay cells here, so a flop output
            # gets 20 ps to reach the next flop after every clock has arrived.
            parts = re.split(r"(?=^module\s)", text, flags=re.M)
            parts = [re.sub(r"\bbuf \((QN?),", r"buf #(0.02) (\1,", part)
                     if re.match(r"module\s+(DFF|SDF)", part) else part for part in parts]
            text = "".join(parts)
            defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
            path = os.path.join(work, os.path.basename(source).replace("_RVT_", f"_{vt}VT_"))
            with open(path, "w") as out:
                out.write(text)
            files.append(path)

    stubs = []
    for cell, connected in sorted(cells.items()):
        if cell in defined:
            continue
        if connected or not PHYSICAL_CELLS.match(cell):
            raise CannotRun(f"no simulation model for {cell}")
        stubs.append(f"module {cell}();\nendmodule\n")
    if stubs:
        path = os.path.join(work, "physical_cells.v")
        with open(path, "w") as out:
            out.write("`timescale 1ns/1ps\n" + "".join(stubs))
        files.append(path)
    return files


def macro_models():
    models = sorted(glob.glob(os.path.join(PROJECT, "models", "fake*.sv")))
    if not models:
        raise CannotRun("no SRAM models in models/")
    return models


def simulator(given):
    command = given or os.environ.get("SIM", "")
    if not command:
        raise CannotRun("no simulator given (--simulator or SIM)")
    return shlex.split(command)


def run(command, files, top, work, log_name):
    file_list = os.path.join(work, top + ".f")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")
    log_path = os.path.join(work, log_name)
    with open(log_path, "w") as log:
        result = subprocess.run(command + ["-f", file_list, "--top", top], stdout=log, stderr=subprocess.STDOUT,
                                cwd=work)
    return result.returncode, open(log_path, errors="replace").read(), log_path


def declarations(ports, values):
    lines = []
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = {values.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    return "\n".join(lines), ",\n".join(connections)
