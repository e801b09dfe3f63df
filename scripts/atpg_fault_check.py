#!/usr/bin/env python3
# =============================================================================
# atpg_fault_check.py: forced-net mismatches against the ATPG tool's simulation
# =============================================================================
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import atpg_patterns  # noqa: E402
import pattern_sim  # noqa: E402

MISMATCH = re.compile(r"mismatch: pattern_(\d+) (chain \d+|port \S+) bit (\d+) expected ([LH]) seen (\S+)")
SUMMARY = re.compile(r"pattern_sim: (\d+) patterns, ([\d,]+) bits compared, ([\d,]+) mismatches")


def fail(message):
    print(f"atpg_fault_check: {message}", file=sys.stderr)
    sys.exit(1)


# The net's own gate in the network is replaced by the stuck value. A net
# that the network folded away or left out reaches no observed bit there.
def faulty_network(bench, net, value, path):
    with open(bench) as source:
        lines = source.readlines()
    defined = [k for k, line in enumerate(lines) if line.startswith(f"{net} = ")]
    if not defined:
        return False
    lines[defined[0]] = f"{net} = BUF({'vdd' if value else 'gnd'})\n"
    with open(path, "w") as out:
        out.writelines(lines)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--atpg", required=True, help="ATPG folder of the pattern file")
    parser.add_argument("--quaigh", required=True)
    parser.add_argument("--force", required=True, metavar="NET=V")
    parser.add_argument("--select", required=True)
    parser.add_argument("--single-clock", nargs="*", default=[])
    parser.add_argument("--log", required=True, help="simulation log of the forced run")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    match = re.fullmatch(r"(.+)=([01])", options.force)
    if not match:
        fail("--force takes NET=0 or NET=1")
    net, value = match.group(1).strip().lstrip("\\"), int(match.group(2))
    names = {}
    with open(f"{options.atpg}/fae_atpg_nets.tsv") as table:
        for line in table:
            if not line.startswith("#"):
                name, original = line.rstrip("\n").split("\t")
                names[original] = name
    if net not in names:
        fail(f"net {net} is not in the capture model")
    with open(f"{options.atpg}/fae_atpg_map.json") as source:
        model = json.load(source)
    os.makedirs(options.out, exist_ok=True)

    # the sets in the order of the pattern file
    sets = [("fae_capture.bench", "patterns_capture.test", "expected.test", model["observed_states"])]
    for port in options.single_clock:
        sets.append((f"fae_single_{port}.bench", f"clock_{port}.test", f"expected_clock_{port}.test",
                     model["single_clock"][port]))
    lengths = [len(chain["flops"]) for chain in model["chains"]]
    ports = model["observed_ports"]
    total = sum(len(atpg_patterns.read_patterns(f"{options.atpg}/{patterns}")) for _, patterns, _, _ in sets)
    chosen, description = pattern_sim.selected_patterns(options.select, total)
    chosen = set(chosen)

    # the tool's simulation of the faulty network on the selected patterns
    predicted, first, present = set(), 0, []
    for index, (bench, patterns_file, expected_file, states) in enumerate(sets):
        patterns = atpg_patterns.read_patterns(f"{options.atpg}/{patterns_file}")
        expected = atpg_patterns.read_patterns(f"{options.atpg}/{expected_file}")
        numbers = [k for k in range(len(patterns)) if first + k in chosen]
        faulty = os.path.join(options.out, f"faulty_{index}.bench")
        if numbers and faulty_network(f"{options.atpg}/{bench}", names[net], value, faulty):
            present.append(bench)
            subset = os.path.join(options.out, f"selected_{index}.test")
            with open(subset, "w") as out:
                for count, k in enumerate(numbers):
                    out.write(f"{count + 1}: {patterns[k]}\n")
            seen = os.path.join(options.out, f"faulty_{index}.test")
            run = subprocess.run([options.quaigh, "simulate", faulty,
                                  "-i", subset, "-o", seen], capture_output=True, text=True)
            if run.returncode != 0:
                fail(f"simulation of {faulty} failed: {run.stdout[-300:]}{run.stderr[-300:]}")
            responses = atpg_patterns.read_patterns(seen)
            if len(responses) != len(numbers):
                fail(f"{seen}: {len(responses)} responses for {len(numbers)} patterns")
            for k, response in zip(numbers, responses):
                for column, (good, bad) in enumerate(zip(expected[k], response)):
                    if good == bad:
                        continue
                    if column < len(ports):
                        predicted.add((first + k, f"port {ports[column]}", 0))
                    else:
                        chain, flop = states[column - len(ports)]
                        predicted.add((first + k, f"chain {chain}", lengths[chain] - 1 - flop))
        first += len(patterns)

    # the netlist simulation's mismatches
    with open(options.log) as log:
        text = log.read()
    summary = SUMMARY.findall(text)
    if not summary:
        fail(f"{options.log} holds no summary of the forced run")
    reported = int(summary[-1][2].replace(",", ""))
    seen = set()
    for pattern, where, bit, _, _ in MISMATCH.findall(text):
        seen.add((int(pattern), where, 0 if where.startswith("port") else int(bit)))
    if len(seen) != reported:
        fail(f"{options.log} lists {len(seen)} of its {reported} mismatches; raise --max-print")

    print(f"atpg_fault_check: net {net} ({names[net]}) stuck at {value}, {description}, "
          f"in the networks {', '.join(present) or 'none'}")
    print(f"atpg_fault_check: {len(predicted)} mismatches predicted by the tool's simulation, "
          f"{reported} reported by the netlist simulation")
    if predicted != seen:
        for item in sorted(predicted - seen)[:10]:
            print(f"atpg_fault_check: predicted only: pattern {item[0]} {item[1]} bit {item[2]}")
        for item in sorted(seen - predicted)[:10]:
            print(f"atpg_fault_check: reported only: pattern {item[0]} {item[1]} bit {item[2]}")
        fail("the mismatches differ from the prediction")
    if not predicted:
        fail("no mismatch predicted, so the comparison shows nothing")
    patterns = sorted({item[0] for item in predicted})
    print(f"atpg_fault_check: the same {len(predicted)} mismatches in {len(patterns)} patterns")


if __name__ == "__main__":
    main()
