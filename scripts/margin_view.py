#!/usr/bin/env python3
# =============================================================================
# margin_view.py: port arc margins added to a timing model
# =============================================================================
import argparse
import re
import sys

EARLY_NOTE = "/* Early times stand in the groups with an sdf_cond. */"
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
TIMING_SENSE = re.compile(r"^\s*timing_sense\s*:\s*(\w+)\s*;")
SDF_COND = re.compile(r"^\s*sdf_cond\s*:")
TABLE = re.compile(r"^\s*(\w+)\([^)]*\)\s*\{")
VALUES = re.compile(r'^(\s*(?:values\()?")([^"]*)(".*)$')

CONSTRAINTS = ("rise_constraint", "fall_constraint")
DELAYS = ("cell_rise", "cell_fall")
PORT_CHECKS = ("setup", "hold", "max", "min")
INSERTION = re.compile(r"^(min|max)_insertion_(rise|fall)_(rise|fall)$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="timing model from the layout tool")
    parser.add_argument("--margins", required=True, action="append",
                        help="pin, check and margin (ps) by line; repeated for each mode")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def read_margins(path):
    margins = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not (fields[1] in PORT_CHECKS or INSERTION.match(fields[1])):
            sys.exit(f"margin_view: {path}:{number}: unparsed line: {line.rstrip()}")
        margins[(fields[0], fields[1])] = float(fields[2])
    return margins


# Check of one table: setup, hold, min or max at a port, a clock tree table
# by bound, clock edge and register edge (min_insertion_rise_rise), or None
def table_check(timing_type, timing_sense, early, table):
    if table in CONSTRAINTS and timing_type.startswith("setup_"):
        return "setup"
    if table in CONSTRAINTS and timing_type.startswith("hold_"):
        return "hold"
    if table in DELAYS and timing_type in ("rising_edge", "falling_edge"):
        return "min" if early else "max"
    if table in DELAYS and timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        bound = timing_type.split("_")[0]
        edge = table.split("_")[1]
        if timing_sense == "positive_unate":
            source = edge
        elif timing_sense == "negative_unate":
            source = "fall" if edge == "rise" else "rise"
        else:
            sys.exit(f"margin_view: clock tree table with timing sense '{timing_sense}'")
        return f"{bound}_insertion_{source}_{edge}"
    return None


def shift_values(text, margin):
    values = []
    for value in text.split(","):
        try:
            values.append(f"{float(value) + margin:.2f}")
        except ValueError:
            sys.exit(f"margin_view: unparsed table value '{value}'")
    return ",".join(values)


def main():
    options = arguments()
    # A port measured in several modes takes the largest margin of any
    margins = {}
    for path in options.margins:
        for key, value in read_margins(path).items():
            if key not in margins or abs(value) > abs(margins[key]):
                margins[key] = value
    lines = open(options.model).read().split("\n")
    if not any(EARLY_NOTE in line for line in lines[:5]):
        sys.exit(f"margin_view: {options.model} does not mark its early groups by sdf_cond")

    pin = None
    timing_type = None
    timing_sense = None
    early = False
    margin = None
    in_values = False
    applied = set()
    output = []
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            timing_type = None
        if TIMING.match(line):
            timing_type = None
            timing_sense = None
            early = False
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = TIMING_SENSE.match(line)
        if match:
            timing_sense = match.group(1)
        if SDF_COND.match(line):
            early = True
        match = TABLE.match(line)
        if match and timing_type:
            check = table_check(timing_type, timing_sense, early, match.group(1))
            margin = margins.get((pin, check)) if check else None
            if margin is not None:
                applied.add((pin, check))
        if margin is not None and ("values(" in line or in_values):
            match = VALUES.match(line)
            if not match:
                sys.exit(f"margin_view: unparsed table line of {pin}: {line.strip()}")
            line = match.group(1) + shift_values(match.group(2), margin) + match.group(3)
            in_values = not line.rstrip().endswith(");")
            if not in_values:
                margin = None
        output.append(line)

    missing = sorted(set(margins) - applied)
    if missing:
        names = ", ".join(f"{port} {check}" for port, check in missing[:5])
        sys.exit(f"margin_view: {len(missing)} margins match no arc of {options.model}: {names}")

    tables = sum(1 for _, check in applied if INSERTION.match(check))
    note = (f"/* Port arcs margined to the flat layout at {len(applied) - tables} port checks, "
            f"clock tree arcs at {tables} tables. */")
    header = next(number for number, line in enumerate(output) if EARLY_NOTE in line)
    output.insert(header + 1, "  " + note)
    open(options.output, "w").write("\n".join(output))
    print(f"margin_view: {options.output}, {len(applied) - tables} port checks and {tables} clock tree tables margined")


if __name__ == "__main__":
    main()
