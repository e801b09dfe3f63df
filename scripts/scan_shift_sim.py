#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py: scan shift simulation of the fae netlist
# =============================================================================
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_COUNT = 32


def fail(message):
    print(f"scan_shift_sim: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------
def read_chains(path):
    lengths = [0] * CHAIN_COUNT
    inversions = [0] * CHAIN_COUNT
    ends = [[None, None] for _ in range(CHAIN_COUNT)]
    with open(path) as chain_file:
        for line in chain_file:
            if line.startswith("#") or not line.strip():
                continue
            chain, _, kind, name, _, _, inverting = line.split()
            chain = int(chain)
            if not 0 <= chain < CHAIN_COUNT:
                fail(f"{path} names chain {chain}")
            if kind == "flop":
                lengths[chain] += 1
            elif kind == "scan_in":
                ends[chain][0] = name
            elif kind == "scan_out":
                ends[chain][1] = name
            inversions[chain] += int(inverting)
    for chain, (first, last) in enumerate(ends):
        if first != f"scan_in[{chain}]" or last != f"scan_out[{chain}]" or not lengths[chain]:
            fail(f"{path} holds no complete chain {chain}")
    return lengths, [count % 2 for count in inversions]


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The platform's models are written for the regular threshold flavour only,
# and each file repeats the same primitives. The netlist's cells are copied
# from them under every flavour's name, with each primitive once.
def write_cell_models(netlist, path):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(model_dir, "empty.v"))
    if len(sources) < 6:
        fail(f"cell models missing in {model_dir}")

    primitives = {}
    modules = {}
    for source in sources:
        with open(source) as model_file:
            text = model_file.read()
        for body in re.findall(r"\bprimitive\b.*?\bendprimitive\b", text, re.S):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            modules.setdefault(match.group(1), match.group(0))

    with open(netlist) as netlist_file:
        used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", netlist_file.read(), re.M))
    missing = sorted(f"{cell}_ASAP7_75t_{flavour}" for cell, flavour in used if cell not in modules)
    if missing:
        fail(f"no model for {', '.join(missing[:5])}")

    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n`celldefine\n")
        out.write("\n".join(primitives.values()) + "\n")
        for cell, flavour in sorted(used):
            out.write(modules[cell].replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n")
        out.write("`endcelldefine\n")
    return len(used)


# -----------------------------------------------------------------------------
# Lane count
# -----------------------------------------------------------------------------
# Macro instances of one lane, in the order of the MBIST macro index
LANE_MACROS = ("u_column_tally.u_sram.u_macro", "u_retry_hist.u_sram_bank0.u_macro",
               "u_retry_hist.u_sram_bank1.u_macro", "u_error_hist.u_sram.u_macro", "u_fail_log.u_sram.u_macro")


# Lanes are counted from the macros of the netlist, and site_data must be
# 16 bits wide for each
def netlist_lanes(netlist):
    with open(netlist) as netlist_file:
        text = netlist_file.read()
    macros = {}
    for lane, name in re.findall(r"^\s*fakeram\w+\s+\\g_lane\[(\d+)\]\.u_lane\.(\S+)\s", text, re.M):
        macros.setdefault(int(lane), []).append(name)
    if sorted(macros) != list(range(len(macros))) or not macros:
        fail(f"{netlist} holds the macros of lanes {sorted(macros)}")
    for lane, names in sorted(macros.items()):
        if sorted(names) != sorted(LANE_MACROS):
            fail(f"{netlist}: lane {lane} holds the macros {', '.join(sorted(names))}")
    site_data = re.search(r"^\s*input\s+\[(\d+):0\]\s*site_data\s*;", text, re.M)
    if not site_data or int(site_data.group(1)) + 1 != 16 * len(macros):
        fail(f"{netlist}: site_data is not 16 bits wide for each of {len(macros)} lanes")
    return len(macros)


def write_chain_header(lengths, inversions, path):
    with open(path, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        out.write(f"localparam int LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit INVERT [CHAIN_COUNT] = '{{{', '.join(map(str, inversions))}}};\n")


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift random patterns through every scan chain.")
    parser.add_argument("--build", default="build/fae", help="build folder of the layout flow")
    parser.add_argument("--netlist", help="netlist (default BUILD/final/fae.v)")
    parser.add_argument("--chains", help="chain file (default BUILD/place/fae.chains)")
    parser.add_argument("--out", help="work folder (default BUILD/scan_sim)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools/scan_sim.sh"),
                        help="command that takes a file list, a top and a seed")
    args = parser.parse_args()

    netlist = args.netlist or os.path.join(args.build, "final/fae.v")
    chains = args.chains or os.path.join(args.build, "place/fae.chains")
    out = args.out or os.path.join(args.build, "scan_sim")
    for path in (netlist, chains, args.simulator):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(out, exist_ok=True)

    lengths, inversions = read_chains(chains)
    cells = write_cell_models(netlist, os.path.join(out, "cells.v"))
    write_chain_header(lengths, inversions, os.path.join(out, "fae_scan_chains.svh"))

    memories = [os.path.join(ROOT, "model/sram", name) for name in (
        "fae_sram_fault_pkg.sv", "fae_sram_model.sv",
        "fakeram7_2048x39.sv", "fakeram_256x64.sv", "fakeram7_256x32.sv")]
    files = [os.path.join(out, "cells.v")] + memories + [
        os.path.abspath(netlist), os.path.join(ROOT, "tests/scan/fae_scan_tb.sv")]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as listing:
        listing.write(f"+incdir+{os.path.abspath(out)}\n")
        listing.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    print(f"scan_shift_sim: {netlist}, {cells} cell types, chains of {min(lengths)} to {max(lengths)} flops")
    start = time.time()
    log_path = os.path.join(out, "sim.log")
    with open(log_path, "w") as log:
        run = subprocess.run([args.simulator, file_list, "fae_scan_tb", str(args.seed)],
                             stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("chain ", "scan_shift:")):
            print(line)

    summary = [line for line in lines if re.fullmatch(r"scan_shift: \d+ passed, \d+ failed", line.strip())]
    print(f"scan_shift_sim: {time.time() - start:.0f} s, log in {log_path}")
    if run.returncode != 0 or not summary or not summary[-1].strip().endswith(" 0 failed"):
        fail(f"simulation failed (exit {run.returncode})")


if __name__ == "__main__":
    main()
