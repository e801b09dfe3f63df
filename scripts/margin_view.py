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
SDF_COND = re.compile(r"^\s*sdf_cond\s*:")
TABLE = re.compile(r"^\s*(\w+)\([^)]*\)\s*\{")
VALUES = re.compile(r'^(\s*(?:values\()?")([^"]*)(".*)$')

CONSTRAINTS = ("rise_constraint", "fall_constraint")
DELAYS = ("cell_rise", "cell_fall")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="timing model from the layout tool")
    parser.add_argument("--margins", required=True, help="port, check and margin (ps) by line")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def read_margins(path):
    margins = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or fields[1] not in ("setup", "hold", "max", "min"):
            sys.exit(f"margin_view: {path}:{number}: unparsed line: {line.rstrip()}")
        margins[(fields[0], fields[1])] = float(fields[2])
    return margins


# Port check of one table: setup, hold, min, max, or None for other tables
def table_check(timing_type, early, table):
    if table in CONSTRAINTS and timing_type.startswith("setup_"):
        return "setup"
    if table in CONSTRAINTS and timing_type.startswith("hold_"):
        return "hold"
    if table in DELAYS and timing_type in ("rising_edge", "falling_edge"):
        return "min" if early else "max"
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
    margins = read_margins(options.margins)
    lines = open(options.model).read().split("\n")
    if not any(EARLY_NOTE in line for line in lines[:5]):
        sys.exit(f"margin_view: {options.model} does not mark its early groups by sdf_cond")

    pin = None
    timing_type = None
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
            early = False
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        if SDF_COND.match(line):
            early = True
        match = TABLE.match(line)
        if match and timing_type:
            check = table_check(timing_type, early, match.group(1))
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

    note = f"/* Port arcs margined to the flat layout at {len(applied)} port checks. */"
    header = next(number for number, line in enumerate(output) if EARLY_NOTE in line)
    output.insert(header + 1, "  " + note)
    open(options.output, "w").write("\n".join(output))
    print(f"margin_view: {options.output}, {len(applied)} port checks margined")


if __name__ == "__main__":
    main()
