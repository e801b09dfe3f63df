#!/usr/bin/env python3
# =============================================================================
# eco_cones.py: fan-in cones of changed registers for an ECO
# =============================================================================
"""Write the cells and nets that an ECO copies into a routed database.

Every register that the patterns name is traced back in the new synthesized
netlist until its fan-in reaches a signal that the database already holds:
a port, a register or macro output, a net that drives a macro input, or a
net whose logic the start netlist builds from the same registers and ports
by the same gates. Gate and net names differ between two syntheses while
register, macro and port names do not, so that logic is matched by its
structure: buffers pass their input, inverter pairs cancel, gates count by
function whatever their drive and threshold, and the inputs of a symmetric
group are sorted. The cells in between are new.
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(){},.;\[\]:]")


# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------
def read_lef_pins(paths):
    """Direction of every pin of every LEF macro, bus bits included."""
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_sequential_cells(paths):
    """Names of the Liberty cells that hold state (flops, latches, clock gates)."""
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    cells.add(cell)
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_expression(stream, token):
    """Bits of one port expression, most significant first."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token != ",":
                bits.extend(read_expression(stream, token))
            token = next(stream)
        return bits
    return [token]


def read_netlist(path, top):
    """Ports and instances of the top module: {name: (master, {pin: [bits]})}."""
    with open(path) as handle:
        stream = tokens(handle.read())
    ports = {}
    instances = {}
    in_top = False
    for token in stream:
        if token == "module":
            in_top = next(stream) == top
            while next(stream) != ";":
                pass
            continue
        if not in_top:
            continue
        if token == "endmodule":
            break
        if token in ("input", "output", "inout"):
            direction = token
            width = None
            token = next(stream)
            if token == "[":
                msb = int(next(stream))
                next(stream)
                lsb = int(next(stream))
                next(stream)
                width = (msb, lsb)
                token = next(stream)
            while token != ";":
                if token != ",":
                    ports[token] = (direction, width)
                token = next(stream)
            continue
        if token == "wire":
            while next(stream) != ";":
                pass
            continue
        if token == "assign":
            sys.exit(f"eco_cones: FAIL, assign statements are not handled ({path})")
        master = token
        name = next(stream)
        if next(stream) != "(":
            sys.exit(f"eco_cones: FAIL, cannot read instance {name} of {master}")
        pins = {}
        token = next(stream)
        while token != ")":
            if token == ".":
                pin = next(stream)
                next(stream)
                token = next(stream)
                bits = [] if token == ")" else read_expression(stream, token)
                if token != ")":
                    next(stream)
                pins[pin] = bits
            token = next(stream)
        next(stream)
        instances[name] = (master, pins)
    return ports, instances


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI)\d*$")
TIES = {"TIEHI": "1", "TIELO": "0"}


class Structure:
    """Signatures of the nets of one netlist, interned across netlists."""

    table = {}

    def __init__(self, ports, instances, lef_pins, sequential, macros):
        self.ports = ports
        self.instances = instances
        self.lef_pins = lef_pins
        self.held = sequential | {instances[name][0] for name in macros}
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin, bits in pins.items():
                for bit_pin, net in bit_pins(pin, bits):
                    if lef_pins[master].get(bit_pin) == "OUTPUT":
                        self.drivers[net] = (name, bit_pin)
        self.cache = {}

    @classmethod
    def intern(cls, key):
        return cls.table.setdefault(key, len(cls.table))

    def inputs(self, name):
        master, pins = self.instances[name]
        found = {}
        for pin, bits in pins.items():
            for bit_pin, net in bit_pins(pin, bits):
                if self.lef_pins[master].get(bit_pin) == "INPUT":
                    found[bit_pin] = net
        return found

    def signature(self, root):
        """Interned signature of a net, or None where it reaches a net without a driver."""
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.cache:
                stack.pop()
                continue
            key = self.leaf(net)
            if key is not None:
                self.cache[net] = self.intern(key) if key != "open" else None
                stack.pop()
                continue
            name, out = self.drivers[net]
            master = self.instances[name][0]
            inputs = self.inputs(name)
            pending = [value for value in inputs.values() if value not in self.cache]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.cache[net] = self.gate(master, out, inputs)
        return self.cache[root]

    def leaf(self, net):
        if net in self.ports and self.ports[net][0] == "input":
            return ("port", net)
        if re.fullmatch(r"\d+'[bh].*", net):
            return ("constant", net[-1])
        if net not in self.drivers:
            return "open"
        name, pin = self.drivers[net]
        master = self.instances[name][0]
        if master in self.held:
            return ("held", name, pin)
        base = function(master)
        if base in TIES:
            return ("constant", TIES[base])
        return None

    def gate(self, master, out, inputs):
        base = function(master)
        values = {pin: self.cache[net] for pin, net in inputs.items()}
        if None in values.values():
            return None
        if base == "BUF" or base.startswith("HB"):
            return values["A"]
        if base == "INV":
            key = self.reverse.get(values["A"])
            if key is not None:
                return key
            key = self.intern(("not", values["A"]))
            self.reverse[key] = values["A"]
            return key
        groups = defaultdict(list)
        for pin, value in values.items():
            match = re.fullmatch(r"([A-Z]+?)(\d*)", pin)
            group = "" if SYMMETRIC.match(base) and len(pin) == 1 else (match.group(1) if match else pin)
            groups[group].append(value)
        return self.intern((base, out, tuple(sorted((group, tuple(sorted(members))) for group, members in groups.items()))))

    reverse = {}


def function(master):
    """Logic function of a kit cell, without its drive strength and threshold."""
    match = re.match(r"^(.*?)x(\d|p)", master)
    return match.group(1) if match else master


def bit_pins(pin, bits):
    """Pin names of a connection, one a bit, as the database names them."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--start-netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True, nargs="+")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--prefix", default="eco_bypass")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    sequential = read_sequential_cells([path for path in args.liberty if "_SEQ_" in path])
    if not sequential:
        sys.exit("eco_cones: FAIL, no sequential cell in the Liberty files")
    ports, instances = read_netlist(args.netlist, args.top)
    macros = {name for name, (master, _) in instances.items()
              if master in lef_pins and master not in sequential and master.startswith("fakeram")}

    drivers = {}
    macro_loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in lef_pins:
            sys.exit(f"eco_cones: FAIL, no LEF view of {master} ({name})")
        for pin, bits in pins.items():
            for bit_pin, net in bit_pins(pin, bits):
                direction = lef_pins[master].get(bit_pin, lef_pins[master].get(pin))
                if direction is None:
                    sys.exit(f"eco_cones: FAIL, {master} has no pin {bit_pin}")
                if direction == "OUTPUT":
                    drivers[net] = (name, bit_pin)
                elif name in macros:
                    macro_loads[net].append((name, bit_pin))

    # Logic of the start netlist by signature, on the net its gate drives
    start_ports, start_instances = read_netlist(args.start_netlist, args.top)
    for name, (master, _) in start_instances.items():
        if master not in lef_pins:
            sys.exit(f"eco_cones: FAIL, no LEF view of {master} ({name})")
    start_macros = {name for name, (master, _) in start_instances.items() if master.startswith("fakeram")}
    start = Structure(start_ports, start_instances, lef_pins, sequential, start_macros)
    new = Structure(ports, instances, lef_pins, sequential, macros)
    known = {}
    for net, (name, _) in start.drivers.items():
        base = function(start_instances[name][0])
        if base == "BUF" or base.startswith("HB") or start_instances[name][0] in start.held:
            continue
        key = start.signature(net)
        if key is not None and key not in known:
            known[key] = net

    registers = sorted(name for name in instances
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if not registers:
        sys.exit("eco_cones: FAIL, no register matches " + " ".join(args.registers))

    # Boundary of a net, or None where its driver is copied
    matched = defaultdict(int)

    def boundary(net):
        if net in ports and ports[net][0] == "input":
            return f"port {net}"
        if re.fullmatch(r"\d+'[bh].*", net):
            sys.exit(f"eco_cones: FAIL, constant {net} in a cone")
        if net not in drivers:
            sys.exit(f"eco_cones: FAIL, net {net} has no driver")
        name, pin = drivers[net]
        if instances[name][0] in sequential or name in macros:
            return f"pin {name} {pin}"
        key = new.signature(net)
        if key in known:
            matched["logic"] += 1
            return f"fnet {known[key]}"
        if net in macro_loads:
            matched["macro input"] += 1
            macro, pin = sorted(macro_loads[net])[0]
            return f"pin {macro} {pin}"
        return None

    copied = {}
    new_nets = {}
    order = []

    def net_reference(net):
        found = boundary(net)
        if found:
            return found
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}_net{len(new_nets)}"
            copy(drivers[net][0])
        return f"net {new_nets[net]}"

    def copy(name):
        if name in copied:
            return
        copied[name] = f"{args.prefix}_{len(copied)}"
        master, pins = instances[name]
        connections = []
        for pin, bits in pins.items():
            for bit_pin, net in bit_pins(pin, bits):
                if lef_pins[master][bit_pin] == "OUTPUT":
                    connections.append((bit_pin, f"net {new_nets.setdefault(net, f'{args.prefix}_net{len(new_nets)}')}"))
                else:
                    connections.append((bit_pin, net_reference(net)))
        order.append((copied[name], master, connections))

    lines = []
    for register in registers:
        master, pins = instances[register]
        if master not in sequential:
            sys.exit(f"eco_cones: FAIL, {register} is not a register ({master})")
        reference = net_reference(pins["D"][0])
        lines.append(f"register\t{register}\tD\t{reference}")

    # Registers that each new cell feeds, for its place
    fed = defaultdict(list)
    inputs = {name: [reference.split()[1] for _, reference in connections if reference.startswith("net ")]
              for name, _, connections in order}
    outputs = {}
    for name, _, connections in order:
        for pin, reference in connections:
            if reference.startswith("net ") and lef_pins[dict((n, m) for n, m, _ in order)[name]].get(pin) == "OUTPUT":
                outputs[reference.split()[1]] = name
    for line in lines:
        register, reference = line.split("\t")[1], line.split("\t")[3]
        stack = [reference.split()[1]] if reference.startswith("net ") else []
        seen = set()
        while stack:
            cell = outputs[stack.pop()]
            if cell in seen:
                continue
            seen.add(cell)
            fed[cell].append(register)
            stack.extend(inputs[cell])

    with open(args.output, "w") as handle:
        handle.write(f"# generated by scripts/eco_cones.py from {args.netlist}\n")
        for name, master, connections in order:
            handle.write(f"cell\t{name}\t{master}\n")
            for pin, reference in connections:
                handle.write(f"connect\t{name}\t{pin}\t{reference}\n")
        for line in lines:
            handle.write(line + "\n")
        for name, _, _ in order:
            handle.write(f"near\t{name}\t" + " ".join(fed[name]) + "\n")

    masters = defaultdict(int)
    for _, master, _ in order:
        masters[master] += 1
    kinds = defaultdict(int)
    for line in lines:
        kinds[line.split("\t")[3].split()[0]] += 1
    summary = ", ".join(f"{count} {master}" for master, count in sorted(masters.items(), key=lambda item: -item[1]))
    print(f"eco_cones: {len(registers)} registers, {len(order)} cells to copy ({summary}), "
          f"{len(new_nets)} new nets; inputs on {matched['logic']} nets of matching logic and "
          f"{matched['macro input']} macro inputs")


if __name__ == "__main__":
    main()
