#!/usr/bin/env python3
# =============================================================================
# gate_check.py: bench runs with the clock gate checkers bound in
# =============================================================================
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import write_cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

KINDS = ("retry_hist", "error_hist", "fail_log", "mbist")
LANE_KINDS = ("retry_hist", "error_hist", "fail_log")

CHECKERS = ["tests/power/fae_gate_monitor.sv"] + [f"tests/power/fae_{kind}_gate_check.sv" for kind in KINDS] \
    + ["tests/power/fae_gate_binds.sv"]

MEMORY_MODELS = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv",
                 "model/sram/fakeram7_2048x39.sv", "model/sram/fakeram_256x64.sv", "model/sram/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Log lines
# -----------------------------------------------------------------------------
NOTE     = re.compile(r"\[\s*[0-9.]+ ns\] .*")
FIGURE   = re.compile(r"FIGURE \w+ \S+")
VERDICT  = re.compile(r"BENCH (PASS|FAIL.*)")
COUNT    = re.compile(r"gate_check: count (\w+) (\S+) closed (\d+) of (\d+) edges, (\d+) failures")
MESSAGE  = re.compile(r"simulator (error|warning|info|fatal): (.*)")
SCOPE    = re.compile(r"simulator scope: \S+ at \d+")
GATE_HIT = re.compile(r"gate_check: (\S+) (gate closed at .*|gate unknown at .*|work unknown at .*)")


def fail(message):
    print(f"gate_check: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    """Sorts every line of a run's log; a line of no known kind is kept as unparsed."""
    result = {"verdicts": [], "counts": [], "errors": [], "warnings": [], "hits": [], "unparsed": [],
              "mismatches": 0}
    with open(path, errors="replace") as log:
        for line in log.read().splitlines():
            if not line.strip() or SCOPE.fullmatch(line) or FIGURE.fullmatch(line):
                continue
            if NOTE.fullmatch(line):
                result["mismatches"] += " MISMATCH " in line
                continue
            verdict = VERDICT.fullmatch(line)
            count = COUNT.fullmatch(line)
            message = MESSAGE.fullmatch(line)
            if verdict:
                result["verdicts"].append(verdict.group(1))
            elif count:
                kind, unit, closed, checked, failures = count.groups()
                result["counts"].append((kind, unit, int(closed), int(checked), int(failures)))
            elif message and message.group(1) in ("error", "fatal"):
                result["errors"].append(line)
                hit = GATE_HIT.search(message.group(2))
                if hit:
                    result["hits"].append((hit.group(1), line))
            elif message and message.group(1) == "warning":
                result["warnings"].append(line)
            elif message:
                continue
            else:
                result["unparsed"].append(line)
    return result


def lane_count(rtl_dir):
    with open(os.path.join(rtl_dir, "fae_pkg.sv")) as package:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package.read())
    if not match:
        fail(f"no LANES in {rtl_dir}/fae_pkg.sv")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Run the bench runs of a design file with the gate checkers.")
    parser.add_argument("--rtl", required=True, help="folder of the low-power RTL copy")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--design", default="design_lp.json")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="simulator threads of each run")
    parser.add_argument("--timeout", type=int, default=300, help="wall-clock limit of each run in seconds")
    parser.add_argument("--expect-fire", choices=KINDS,
                        help="a broken copy: pass only when this kind's checker fires")
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools/gate_check_sim.sh"),
                        help="command that takes a file list, a top, a seed, threads and plusargs")
    args = parser.parse_args()

    # -------------------------------------------------------------------------
    # File list
    # -------------------------------------------------------------------------
    with open(os.path.join(ROOT, args.design)) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    rtl = [os.path.join(args.rtl, os.path.basename(path)) for path in design["files"]]
    sources = [os.path.join(ROOT, path) for path in MEMORY_MODELS] + rtl \
        + [os.path.join(ROOT, path) for path in CHECKERS + bench["files"]]
    for path in sources + [args.simulator]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    if not bench["plusargs"]:
        fail(f"{args.design} lists no bench runs")
    os.makedirs(args.out, exist_ok=True)

    # The clock gate and reset bypass are kit cells, whose models are found
    # in the RTL text as in a netlist
    rtl_text = os.path.join(args.out, "rtl_text.v")
    with open(rtl_text, "w") as text:
        for path in rtl:
            with open(path) as source:
                text.write(source.read())
    cells = os.path.join(args.out, "cells.v")
    write_cell_models(rtl_text, cells)

    file_list = os.path.join(args.out, "files.f")
    unique = list(dict.fromkeys(os.path.abspath(path) for path in [cells] + sources))
    with open(file_list, "w") as listing:
        listing.write("\n".join(unique) + "\n")

    lanes = lane_count(args.rtl)
    expected_units = {kind: lanes for kind in LANE_KINDS}
    expected_units["mbist"] = 1
    print(f"gate_check: {len(bench['plusargs'])} runs of {args.design} on {args.rtl}, "
          f"{sum(expected_units.values())} gated units")

    # -------------------------------------------------------------------------
    # Runs
    # -------------------------------------------------------------------------
    table = [("run", "unit", "kind", "closed_edges", "checked_edges", "failures")]
    closed_total = {kind: 0 for kind in KINDS}
    closed_by_unit = {}
    passed = []
    failed = []
    fired = []
    first_hit = None

    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        name = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), None)
        if not name:
            fail(f"no +test= in '{plusargs}'")
        log_path = os.path.join(args.out, f"{name}.log")
        command = [args.simulator, file_list, bench["top"], str(args.seed), str(args.threads)] + words
        start = time.time()
        timed_out = False
        with open(log_path, "w") as log:
            run = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                returncode = run.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(run.pid, signal.SIGKILL)
                run.wait()
                returncode = None
                timed_out = True
        seconds = time.time() - start
        result = read_log(log_path)

        # Each gated unit once, with its count
        problems = []
        units = {kind: 0 for kind in KINDS}
        closed_run = {kind: 0 for kind in KINDS}
        never = []
        for kind, unit, closed, checked, failures in result["counts"]:
            units[kind] += 1
            closed_run[kind] += closed
            closed_total[kind] += closed
            closed_by_unit[unit] = closed_by_unit.get(unit, 0) + closed
            table.append((name, unit, kind, closed, checked, failures))
            if closed == 0:
                never.append(unit)
            if checked == 0:
                problems.append(f"{unit} checked no edge")
            if failures and not args.expect_fire:
                problems.append(f"{unit}: {failures} gate failures")
        if units != expected_units:
            problems.append("count lines " + ", ".join(f"{kind} {units[kind]} of {expected_units[kind]}"
                                                       for kind in KINDS))

        if timed_out:
            problems.append(f"no result after {args.timeout} s")
        if result["unparsed"]:
            problems.append(f"{len(result['unparsed'])} unparsed lines, first: {result['unparsed'][0]}")
        if args.expect_fire:
            kinds_hit = {unit.rsplit(".u_", 1)[-1] for unit, _ in result["hits"]}
            if result["hits"]:
                fired.append(name)
                first_hit = first_hit or result["hits"][0][1]
                if kinds_hit != {args.expect_fire}:
                    problems.append(f"checkers fired in {sorted(kinds_hit)}")
        else:
            if returncode not in (0, None):
                problems.append(f"exit {returncode}")
            if result["verdicts"] != ["PASS"]:
                problems.append(f"bench verdicts {result['verdicts'] or 'missing'}")
            if result["mismatches"]:
                problems.append(f"{result['mismatches']} bench mismatches")
            problems += result["errors"][:5]
        for line in result["warnings"][:5]:
            print(f"gate_check: {name}: {line}")

        figures = "  ".join(f"{kind} {closed_run[kind]}" for kind in KINDS)
        verdict = "pass"
        if args.expect_fire:
            verdict = "fired" if name in fired else "quiet"
        if problems:
            verdict = "fail"
        print(f"gate_check: {name:<13} {verdict:<5} {seconds:5.1f} s  closed edges  {figures}")
        for unit in never:
            print(f"gate_check: {name:<13} gate never closed in {unit}")
        for problem in problems:
            print(f"gate_check: {name:<13} {problem}")
        (failed if problems else passed).append(name)

    with open(os.path.join(args.out, "closed_edges.tsv"), "w") as tsv:
        tsv.write("\n".join("\t".join(str(field) for field in row) for row in table) + "\n")

    # -------------------------------------------------------------------------
    # Summary
    # -------------------------------------------------------------------------
    print("gate_check: closed edges over all runs  "
          + "  ".join(f"{kind} {closed_total[kind]}" for kind in KINDS))
    idle = sorted(unit for unit, closed in closed_by_unit.items() if closed == 0)
    for unit in idle:
        print(f"gate_check: the gate of {unit} closed in no run, so its checker judged nothing")

    if args.expect_fire:
        print(f"gate_check: the {args.expect_fire} checker fired in {len(fired)} of {len(bench['plusargs'])} runs")
        if first_hit:
            print(f"gate_check: first failure: {first_hit}")
        if failed or not fired:
            print(f"gate_check: broken copy not caught ({len(failed)} runs with other faults)")
            sys.exit(1)
        return

    print(f"gate_check: {len(passed)} passed, {len(failed)} failed")
    if failed or idle:
        sys.exit(1)


if __name__ == "__main__":
    main()
