#!/usr/bin/env python3
# =============================================================================
# macro_pin_cells.py: cells observed only at the SRAM input pins
# =============================================================================
"""Count the cells of a final netlist whose whole fanout ends at SRAM input
pins, directly or through other such cells, by kind. A stuck-at fault on
them reaches no register, so the test-mode bypass cannot observe it."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
arguments = parser.parse_args()

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [item.strip() for item in text.split(",") if item.strip()]


loads = collections.defaultdict(list)
drives = collections.defaultdict(list)
kinds = {}
macro_inputs = 0
text = open(arguments.netlist).read()
body = text[text.index(");") + 2:]
for match in instance.finditer(body):
    master, name, pins = match.groups()
    if master in ("wire", "input", "output", "assign", "module", "endmodule"):
        continue
    kinds[name] = master
    for pin, nets in connection.findall(pins):
        for net in nets_of(nets):
            if pin in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append((name, master.startswith("fakeram")))
                if master.startswith("fakeram") and pin != "clk":
                    macro_inputs += 1

if not macro_inputs:
    sys.exit("macro_pin_cells: no SRAM input pin found")

# Cells whose every load is an SRAM input or another such cell
behind = set()
changed = True
while changed:
    changed = False
    for name, nets in drives.items():
        if name in behind or kinds[name].startswith("fakeram") or not nets:
            continue
        sinks = [sink for net in nets for sink in loads.get(net, [])]
        if sinks and all(is_macro or sink in behind for sink, is_macro in sinks):
            behind.add(name)
            changed = True

groups = collections.Counter()
for name in behind:
    master = kinds[name]
    if master.startswith("HB"):
        groups["hold buffers"] += 1
    elif master.startswith(("BUF", "INV")):
        groups["buffers and inverters"] += 1
    else:
        groups["logic cells"] += 1
print(f"macro_pin_cells: {arguments.netlist}, {macro_inputs} SRAM input pins")
for group in ("hold buffers", "buffers and inverters", "logic cells"):
    print(f"macro_pin_cells: {group:22s} {groups[group]:6,d}")
print(f"macro_pin_cells: {'all':22s} {len(behind):6,d}")
