#!/usr/bin/env python3
# =============================================================================
# compare_benches.py: locked and successor testbench, run for run
# =============================================================================
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from itertools import zip_longest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import write_cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MEMORY_MODELS = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv",
                 "model/sram/fakeram7_2048x39.sv", "model/sram/fakeram_256x64.sv", "model/sram/fakeram7_256x32.sv"]

BENCHES = ("locked", "next")

# -----------------------------------------------------------------------------
# Log lines
# -----------------------------------------------------------------------------
TRACE    = re.compile(r"@@ (\d+\.\d{3}) (\w+) (\S+)")
PORTS    = re.compile(r"TRACE PORTS (.*)")
CHECKS   = re.compile(r"CHECKS (\d+)")
FIGURE   = re.compile(r"FIGURE \w+ \S+")
VERDICT  = re.compile(r"BENCH (PASS|FAIL.*)")
NOTE     = re.compile(r"\[\s*[0-9.]+ ns\] .*")
MESSAGE  = re.compile(r"simulator (error|warning|info|fatal): (.*)")
SCOPE    = re.compile(r"simulator scope: \S+ at \d+")

# -----------------------------------------------------------------------------
# Bench text
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"|[A-Za-z_$][\w$]*|\d[\w.']*|'\w*|\S", re.S)

LOOPS = {"for", "foreach", "while", "repeat", "wait"}
ENDS  = {"join", "join_any", "join_none"}


def fail(message):
    print(f"compare_benches: {message}", file=sys.stderr)
    sys.exit(1)


def tokens_of(text):
    """Tokens with their offsets, comments left out."""
    return [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)
            if not match.group(0).startswith(("//", "/*"))]


def after_group(tokens, index):
    """Index after the bracketed group that opens at index."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    closing = pairs[tokens[index][0]]
    depth = 0
    for position in range(index, len(tokens)):
        word = tokens[position][0]
        if word in pairs:
            depth += 1
        elif word in pairs.values():
            depth -= 1
            if depth == 0:
                if word != closing:
                    raise ValueError(f"unbalanced {tokens[index][0]} at offset {tokens[index][1]}")
                return position + 1
    raise ValueError(f"unclosed {tokens[index][0]} at offset {tokens[index][1]}")


def after_statement(tokens, index):
    """Index after the statement that starts at index."""
    word = tokens[index][0]
    if word == "begin" or word == "fork":
        opening = {"begin"} if word == "begin" else {"fork"}
        closing = {"end"} if word == "begin" else ENDS
        depth = 0
        for position in range(index, len(tokens)):
            if tokens[position][0] in opening:
                depth += 1
            elif tokens[position][0] in closing:
                depth -= 1
                if depth == 0:
                    position += 1
                    if position < len(tokens) and tokens[position][0] == ":":
                        position += 2
                    return position
        raise ValueError(f"unclosed {word} at offset {tokens[index][1]}")
    if word in ("case", "casez", "casex"):
        depth = 0
        for position in range(index, len(tokens)):
            if tokens[position][0] in ("case", "casez", "casex"):
                depth += 1
            elif tokens[position][0] == "endcase":
                depth -= 1
                if depth == 0:
                    return position + 1
        raise ValueError(f"unclosed case at offset {tokens[index][1]}")
    if word == "if":
        position = after_statement(tokens, after_group(tokens, index + 1))
        if position < len(tokens) and tokens[position][0] == "else":
            position = after_statement(tokens, position + 1)
        return position
    if word in LOOPS:
        return after_statement(tokens, after_group(tokens, index + 1))
    if word == "forever":
        return after_statement(tokens, index + 1)
    if word == "do":
        position = after_statement(tokens, index + 1)
        if tokens[position][0] != "while":
            raise ValueError(f"do without while at offset {tokens[index][1]}")
        position = after_group(tokens, position + 1)
        return position + 1
    if word in ("@", "#"):
        position = index + 1
        if tokens[position][0] in ("(", "["):
            position = after_group(tokens, position)
        else:
            position += 1
        return after_statement(tokens, position)
    position = index
    while tokens[position][0] != ";":
        if tokens[position][0] in ("(", "[", "{"):
            position = after_group(tokens, position)
        else:
            position += 1
    return position + 1


def counted_conditions(text):
    """Spans of the conditions of every if whose branches call mismatch."""
    tokens = tokens_of(text)
    spans = []
    for index, (word, _, _) in enumerate(tokens):
        if word != "if" or index + 1 >= len(tokens) or tokens[index + 1][0] != "(":
            continue
        condition_end = after_group(tokens, index + 1)
        statement_end = after_statement(tokens, index)
        if any(tokens[position][0] == "mismatch" for position in range(condition_end, statement_end)):
            spans.append((tokens[index + 1][2], tokens[condition_end - 1][1]))
    return spans


def instrument(source, ports, out_path):
    """A copy that counts every evaluated check condition, prints the count
    at its end and prints each port change at the end of its time step."""
    with open(source) as bench_file:
        text = bench_file.read()
    spans = counted_conditions(text)
    for start, end in reversed(spans):
        text = text[:start] + f"tb_counted(({text[start:end]}) ? 1'b1 : 1'b0)" + text[end:]

    anchor = "  import fae_sram_fault_pkg::*;\n"
    counter = ("  longint tb_checks_evaluated = 0;\n\n"
               "  function automatic logic tb_counted(logic value);\n"
               "    tb_checks_evaluated++;\n"
               "    return value;\n"
               "  endfunction\n")
    finish = "      $finish;\n    endfunction"
    for part, name in ((anchor, "the fault package import"), (finish, "the end of finish_run")):
        if text.count(part) != 1:
            fail(f"{source}: {name} found {text.count(part)} times, not once")
    text = text.replace(anchor, anchor + "\n" + counter)
    text = text.replace(finish, "      $display(\"CHECKS %0d\", tb_checks_evaluated);\n" + finish)

    monitor = [f"  initial $display(\"TRACE PORTS {' '.join(ports)}\");"]
    monitor += [f"  always @({port}) $strobe(\"@@ %0.3f {port} %h\", $realtime, {port});" for port in ports]
    position = text.rstrip().rfind("endmodule")
    if position < 0:
        fail(f"{source}: no endmodule")
    text = text[:position] + "\n".join(monitor) + "\n\n" + text[position:]
    with open(out_path, "w") as out:
        out.write(text)
    return len(spans)


def dut_ports(bench_path, rtl_top):
    """Signals on the ports of dut, which must be every port of the top."""
    with open(bench_path) as bench_file:
        match = re.search(r"\bfae\s+dut\s*\((.*?)\);", bench_file.read(), re.S)
    if not match:
        fail(f"{bench_path}: no instance dut of fae")
    connections = re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(1))
    with open(rtl_top) as top_file:
        header = re.search(r"\bmodule\s+fae\b.*?\((.*?)\);", top_file.read(), re.S)
    if not header:
        fail(f"{rtl_top}: no module fae")
    declared = re.findall(r"\b(?:input|output|inout)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))
    if sorted(port for port, _ in connections) != sorted(declared):
        fail(f"{bench_path}: dut connects {len(connections)} ports, the top has {len(declared)}")
    if any(port != signal_name for port, signal_name in connections):
        fail(f"{bench_path}: a port of dut is connected to a signal of another name")
    return [port for port, _ in connections]


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run_bench(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            returncode = None
    return returncode, time.time() - start


def trace_events(log_path, summary):
    """Port changes as (time, port, value), one per port and time step, in
    port order within a step; every other line goes into the summary."""
    last = {}
    step_time = None
    step_values = {}
    previous_time = -1.0

    def flush():
        for port in sorted(step_values):
            if last.get(port) != step_values[port]:
                last[port] = step_values[port]
                yield (step_time, port, step_values[port])

    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            trace = TRACE.fullmatch(line)
            if trace:
                time_text, port, value = trace.groups()
                if time_text != step_time:
                    if float(time_text) < previous_time:
                        summary["unparsed"].append(line)
                        continue
                    yield from flush()
                    step_time, step_values, previous_time = time_text, {}, float(time_text)
                step_values[port] = value
                summary["changes"] += 1
                continue
            if not line.strip() or SCOPE.fullmatch(line):
                continue
            ports = PORTS.fullmatch(line)
            checks = CHECKS.fullmatch(line)
            verdict = VERDICT.fullmatch(line)
            message = MESSAGE.fullmatch(line)
            if ports:
                summary["ports"] = ports.group(1).split()
            elif checks:
                summary["checks"].append(int(checks.group(1)))
            elif FIGURE.fullmatch(line):
                summary["figures"].append(line)
            elif verdict:
                summary["verdicts"].append(verdict.group(1))
            elif NOTE.fullmatch(line):
                summary["mismatches"] += " MISMATCH " in line
            elif message and message.group(1) in ("error", "fatal"):
                summary["errors"].append(line)
            elif message:
                continue
            else:
                summary["unparsed"].append(line)
    yield from flush()


def compare_run(name, logs, ports):
    """Problems of one run, as (kind, text)."""
    summaries = {bench: {"ports": None, "checks": [], "figures": [], "verdicts": [], "errors": [], "unparsed": [],
                         "mismatches": 0, "changes": 0} for bench in BENCHES}
    streams = [trace_events(logs[bench], summaries[bench]) for bench in BENCHES]
    events = 0
    difference = None
    for locked, following in zip_longest(*streams):
        if locked != following and difference is None:
            difference = (locked, following)
        events += 1

    problems = []
    for bench in BENCHES:
        summary = summaries[bench]
        if summary["verdicts"] != ["PASS"] or summary["mismatches"] or summary["errors"]:
            problems.append(("verdict", f"{bench} bench verdicts {summary['verdicts'] or 'missing'}, "
                                        f"{summary['mismatches']} mismatches, {len(summary['errors'])} errors"))
        if len(summary["checks"]) != 1:
            problems.append(("missing", f"{bench} bench printed {len(summary['checks'])} check counts"))
        if summary["ports"] != ports:
            problems.append(("missing", f"{bench} bench traced ports {summary['ports']}"))
        if summary["changes"] == 0:
            problems.append(("missing", f"{bench} bench printed no port trace"))
        if summary["unparsed"]:
            problems.append(("missing", f"{bench} bench: {len(summary['unparsed'])} unparsed lines, first: "
                                        f"{summary['unparsed'][0]}"))
    if difference:
        locked, following = difference
        where = locked or following
        problems.append(("trace", f"port traces differ from {where[0]} ns, {where[1]}: locked "
                                  f"{locked[2] if locked else 'ends'}, next {following[2] if following else 'ends'}"))
    checks = {bench: summaries[bench]["checks"][0] if summaries[bench]["checks"] else None for bench in BENCHES}
    if None not in checks.values() and checks["next"] < checks["locked"]:
        problems.append(("checks", f"next bench made {checks['next']} checks, locked {checks['locked']}"))
    if summaries["locked"]["figures"] != summaries["next"]["figures"]:
        problems.append(("figures", f"figures differ: locked {summaries['locked']['figures']}, "
                                    f"next {summaries['next']['figures']}"))
    row = {"run": name, "events": events, "locked_checks": checks["locked"], "next_checks": checks["next"],
           "figures": summaries["next"]["figures"]}
    return row, problems


def main():
    parser = argparse.ArgumentParser(description="Run the locked and the successor testbench on one RTL and compare "
                                                 "port traces, check counts and figures run for run.")
    parser.add_argument("--locked-design", default="design_lp.json")
    parser.add_argument("--next-design", default="design_lp_next.json")
    parser.add_argument("--next-bench", help="a copy to stand in for the successor bench file")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--runs", nargs="*", help="run names to compare (test=NAME), default every run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=600, help="wall-clock limit of each run in seconds")
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools/bench_trace_sim.sh"),
                        help="command that takes a file list, a top, a seed, threads and plusargs")
    args = parser.parse_args()

    # -------------------------------------------------------------------------
    # Designs: one RTL, one top, the same runs
    # -------------------------------------------------------------------------
    designs = {}
    for bench, path in (("locked", args.locked_design), ("next", args.next_design)):
        try:
            with open(os.path.join(ROOT, path)) as design_file:
                designs[bench] = json.load(design_file)
        except (OSError, ValueError) as error:
            fail(f"{path}: {error}")
    for key in ("top", "files"):
        if designs["locked"][key] != designs["next"][key]:
            fail(f"the designs differ in {key}")
    for key in ("top", "plusargs", "timescale"):
        if designs["locked"]["bench"].get(key) != designs["next"]["bench"].get(key):
            fail(f"the benches differ in {key}")
    design = designs["locked"]
    top = design["bench"]["top"]
    period = design["clocks"][0]["period_ns"]
    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    rtl_top = next((path for path in rtl if os.path.basename(path) == f"{design['top']}.sv"), None)
    for path in rtl + [args.simulator] + [os.path.join(ROOT, path) for path in MEMORY_MODELS]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    if not rtl_top:
        fail(f"no {design['top']}.sv among the design files")
    os.makedirs(args.out, exist_ok=True)

    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        if not args.runs or name in args.runs:
            runs.append((name, words))
    if not runs or (args.runs and len(runs) != len(args.runs)):
        fail(f"runs {args.runs} not all among {design['bench']['plusargs']}")

    # Kit cells in the RTL (clock gates, reset bypass), found in its text
    rtl_text = os.path.join(args.out, "rtl_text.v")
    with open(rtl_text, "w") as text:
        for path in rtl:
            with open(path) as source:
                text.write(source.read())
    cells = os.path.join(args.out, "cells.v")
    write_cell_models(rtl_text, cells)

    # -------------------------------------------------------------------------
    # Instrumented copies and file lists
    # -------------------------------------------------------------------------
    lists = {}
    traced = None
    for bench in BENCHES:
        files = designs[bench]["bench"]["files"]
        own = [path for path in files if os.path.basename(path) == f"{top}.sv"]
        if len(own) != 1:
            fail(f"{bench} bench: {len(own)} files named {top}.sv")
        source = os.path.join(ROOT, own[0])
        if bench == "next" and args.next_bench:
            source = os.path.abspath(args.next_bench)
        if not os.path.isfile(source):
            fail(f"{source} not found")
        ports = dut_ports(source, rtl_top)
        if traced and ports != traced:
            fail(f"{source}: dut's ports are connected in another order than in the locked bench")
        traced = ports
        copy = os.path.join(args.out, bench, f"{top}.sv")
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        try:
            counted = instrument(source, ports, copy)
        except ValueError as error:
            fail(f"{source}: {error}")
        print(f"compare_benches: {bench:<6} {os.path.relpath(source, ROOT)}: {counted} check conditions counted, "
              f"{len(ports)} ports traced")
        sources = [cells] + [os.path.join(ROOT, path) for path in MEMORY_MODELS] + rtl \
            + [copy if path == own[0] else os.path.join(ROOT, path) for path in files]
        lists[bench] = os.path.join(args.out, bench, "files.f")
        with open(lists[bench], "w") as listing:
            listing.write("\n".join(dict.fromkeys(os.path.abspath(path) for path in sources)) + "\n")

    # -------------------------------------------------------------------------
    # Runs, both benches side by side
    # -------------------------------------------------------------------------
    jobs = []
    for name, words in runs:
        for bench in BENCHES:
            log_path = os.path.join(args.out, bench, f"{name}.log")
            command = [args.simulator, lists[bench], top, str(args.seed), "1"] + words + [f"+period_ns={period}"]
            jobs.append((name, bench, command, log_path))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: run_bench(job[2], job[3], args.timeout), jobs))
    outcome = {(name, bench): result for (name, bench, _, _), result in zip(jobs, results)}

    # -------------------------------------------------------------------------
    # Comparison
    # -------------------------------------------------------------------------
    table = [("run", "port_changes", "locked_checks", "next_checks", "figures", "result")]
    failed = 0
    print(f"compare_benches: {'run':<18} {'changes':>10} {'locked':>9} {'next':>9}  result")
    for name, words in runs:
        logs = {bench: os.path.join(args.out, bench, f"{name}.log") for bench in BENCHES}
        problems = []
        for bench in BENCHES:
            returncode, seconds = outcome[(name, bench)]
            if returncode is None:
                problems.append(("missing", f"{bench} bench: no result after {args.timeout} s"))
            elif returncode != 0:
                problems.append(("verdict", f"{bench} bench: exit {returncode}"))
        row, compared = compare_run(name, logs, traced)
        problems += compared
        result = "equal" if not problems else "FAIL"
        failed += bool(problems)
        print(f"compare_benches: {name:<18} {row['events']:>10} {str(row['locked_checks']):>9} "
              f"{str(row['next_checks']):>9}  {result}")
        for figure in row["figures"]:
            print(f"compare_benches: {'':<18} {figure}")
        for kind, text in problems:
            print(f"compare_benches: problem {name} {kind}: {text}")
        table.append((name, row["events"], row["locked_checks"], row["next_checks"], "; ".join(row["figures"]),
                      ",".join(sorted({kind for kind, _ in problems})) or "equal"))
    with open(os.path.join(args.out, "comparison.tsv"), "w") as tsv:
        tsv.write("\n".join("\t".join(str(field) for field in row) for row in table) + "\n")

    print(f"compare_benches: {len(runs) - failed} of {len(runs)} runs equal")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
