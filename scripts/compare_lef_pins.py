#!/usr/bin/env python3
# =============================================================================
# compare_lef_pins.py: pins of two LEF abstracts compared
# =============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract under test")
parser.add_argument("--reference", required=True, help="abstract whose pins it must have")
arguments = parser.parse_args()


# Size, and each pin's direction, use and shapes by layer
def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"compare_lef_pins: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"compare_lef_pins: no PIN in {path}")
    return size.groups(), pins


size, pins = read_abstract(arguments.lef)
reference_size, reference_pins = read_abstract(arguments.reference)

failures = []
if size != reference_size:
    failures.append(f"size {' by '.join(size)} against {' by '.join(reference_size)}")
for name in sorted(set(pins) | set(reference_pins)):
    if name not in pins:
        failures.append(f"pin {name} missing")
    elif name not in reference_pins:
        failures.append(f"pin {name} added")
    elif pins[name] != reference_pins[name]:
        failures.append(f"pin {name} differs: {pins[name]} against {reference_pins[name]}")

for failure in failures[:20]:
    print(f"FAIL  {failure}")
print(f"compare_lef_pins: {len(reference_pins)} pins of {arguments.reference}, size {' by '.join(reference_size)}, "
      f"{len(failures)} differences in {arguments.lef}")
sys.exit(1 if failures else 0)
