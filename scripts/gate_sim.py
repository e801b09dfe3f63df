#!/usr/bin/env python3
# =============================================================================
# gate_sim.py: reset and MBIST simulations of the fae netlist
# =============================================================================
import argparse
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import netlist_lanes, write_cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Wall-clock limit of each run in seconds
TIMEOUTS = {"reset": 300, "mbist": 900, "tap": 900}

# Bench of each run: the TAP run drives no APB transfer and has its own
BENCHES = {"reset": "fae_gate_tb", "mbist": "fae_gate_tb", "tap": "fae_gate_tap_tb"}


def fail(message):
    print(f"gate_sim: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the reset, MBIST or TAP-only MBIST test on the final netlist.")
    parser.add_argument("test", choices=sorted(TIMEOUTS))
    parser.add_argument("--build", default="build/fae", help="build folder of the layout flow")
    parser.add_argument("--netlist", help="netlist (default BUILD/final/fae.v)")
    parser.add_argument("--out", help="work folder (default BUILD/gate_sim/TEST, or TEST_bad with --bad-address)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--core-period", type=float, default=0.666, help="core_clk period in ns")
    parser.add_argument("--lanes", type=int, help="lane count of the build, held against the netlist's")
    parser.add_argument("--bad-address", action="store_true",
                        help="expect each run's first fault one address higher: the readout checks must fail")
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools/gate_sim.sh"),
                        help="command that takes a file list, a top, a seed and plusargs")
    args = parser.parse_args()

    netlist = args.netlist or os.path.join(args.build, "final/fae.v")
    out = args.out or os.path.join(args.build, "gate_sim", args.test + ("_bad" if args.bad_address else ""))
    for path in (netlist, args.simulator):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(out, exist_ok=True)

    # -------------------------------------------------------------------------
    # Lane count
    # -------------------------------------------------------------------------
    lanes = netlist_lanes(netlist)
    if args.lanes is not None and args.lanes != lanes:
        fail(f"{netlist} has {lanes} lanes, the build {args.lanes}")
    if args.bad_address and args.test == "reset":
        fail("the reset run has no fault to move")
    with open(os.path.join(out, "fae_lanes.svh"), "w") as header:
        header.write(f"localparam int LANES = {lanes};\n")

    # -------------------------------------------------------------------------
    # File list
    # -------------------------------------------------------------------------
    cells = write_cell_models(netlist, os.path.join(out, "cells.v"))
    memories = [os.path.join(ROOT, "model/sram", name) for name in (
        "fae_sram_fault_pkg.sv", "fae_sram_model.sv",
        "fakeram7_2048x39.sv", "fakeram_256x64.sv", "fakeram7_256x32.sv")]
    files = [os.path.join(out, "cells.v")] + memories + [
        os.path.abspath(netlist), os.path.join(ROOT, f"tests/gate/{BENCHES[args.test]}.sv")]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as listing:
        listing.write(f"+incdir+{os.path.abspath(out)}\n")
        listing.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------
    print(f"gate_sim: {args.test} on {netlist}, {cells} cell types, core_clk {args.core_period:g} ns, {lanes} lanes")
    start = time.time()
    log_path = os.path.join(out, "sim.log")
    command = [args.simulator, file_list, BENCHES[args.test], str(args.seed), f"+test={args.test}",
               f"+core_period_ns={args.core_period:g}"] + (["+bad_address"] if args.bad_address else [])
    with open(log_path, "w") as log:
        run = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = run.wait(timeout=TIMEOUTS[args.test])
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            run.wait()
            fail(f"no result after {TIMEOUTS[args.test]} s, log in {log_path}")

    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith(("ok ", "FAIL ", "MBIST_STATUS ", "APB start", "TAP start", "TAP run", "gate_sim")) or ": wrong in" in line:
            print(line)

    summary = [line for line in lines if re.fullmatch(r"gate_sim: \d+ passed, \d+ failed", line.strip())]
    print(f"gate_sim: {args.test} took {time.time() - start:.0f} s, log in {log_path}")
    if args.bad_address:
        check_bad_run(args.test, lines, summary)
        return
    if returncode != 0 or not summary or not summary[-1].strip().endswith(" 0 failed"):
        fail(f"{args.test} failed (exit {returncode})")


# The moved address must fail the readout of the faulty macro over APB and
# the TAP, and no other check
def check_bad_run(test, lines, summary):
    failures = [line for line in lines if line.startswith("FAIL ")]
    readouts = [line for line in failures if re.search(r"MBIST_RESULT\[\d+\]|MBIST_STATUS", line)]
    if not summary:
        fail(f"{test} with the moved address gave no summary")
    if not failures:
        fail(f"{test} passed with the moved address")
    if readouts != failures:
        fail(f"{test} with the moved address failed outside the readout: {failures[0]}")
    print(f"gate_sim: {test} with the moved address failed {len(failures)} of its readout checks and no other")


if __name__ == "__main__":
    main()
