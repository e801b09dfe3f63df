#!/usr/bin/env python3
# =============================================================================
# atpg_model.py: capture model of the final netlist for ATPG
# =============================================================================
import argparse
import collections
import csv
import gzip
import itertools
import json
import os
import re
import sys

MACRO_PREFIX = "fakeram"
CLOCK_PORTS = ("core_clk", "apb_clk", "tck")
HELD_PORTS = {"test_mode": 1, "scan_en": 0}
GROUP_LETTERS = "ABCDEFGH"


def fail(message):
    print(f"atpg_model: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
def block_end(text, position):
    depth = 1
    braces = re.compile(r"[{}]")
    while depth:
        brace = braces.search(text, position)
        if brace is None:
            fail("unbalanced Liberty group")
        depth += 1 if brace.group() == "{" else -1
        position = brace.end()
    return position


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            position = block_end(text, match.end())
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"unparsed function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# -----------------------------------------------------------------------------
# Cell structure
# -----------------------------------------------------------------------------
# Each cell becomes the tool's gates in the form of its name, so that the
# gate inputs are the cell's pins. The structure is checked against the
# Liberty function of every output.
def base_name(cell):
    return re.sub(r"x\d.*$|xp\d.*$", "", cell.split("_ASAP7")[0])


def group_pins(digits):
    pins = []
    for letter, size in zip(GROUP_LETTERS, digits):
        pins.append([letter] if size == 1 else [f"{letter}{k + 1}" for k in range(size)])
    return pins


def cell_structure(cell):
    """Return {output pin: [(gate, [inputs]), ...]} with inputs as pins or '#k' temporaries."""
    name = base_name(cell)
    simple = {"AND": "AND", "OR": "OR", "NAND": "NAND", "NOR": "NOR"}
    match = re.fullmatch(r"(AND|OR|NAND|NOR)(\d)", name)
    if match:
        pins = list(GROUP_LETTERS[:int(match.group(2))])
        return {"Y": [(simple[match.group(1)], pins)]}
    if name in ("INV", "CKINVDC"):
        return {"Y": [("NOT", ["A"])]}
    if name in ("BUF", "HB1", "HB2", "HB3", "HB4") or re.fullmatch(r"BUF|HB\d", name):
        return {"Y": [("BUF", ["A"])]}
    if name in ("XOR2", "XNOR2"):
        return {"Y": [(name[:-1], ["A", "B"])]}
    if name == "MAJ":
        return {"Y": [("MAJ", ["A", "B", "C"])]}
    if name == "MAJI":
        return {"Y": [("MAJ", ["A", "B", "C"]), ("NOT", ["#0"])]}
    if name == "FA":
        return {"CON": [("MAJ", ["A", "B", "CI"]), ("NOT", ["#0"])],
                "SN": [("XNOR", ["A", "B", "CI"])]}
    if name in ("TIEHI", "TIELO"):
        return {"H" if name == "TIEHI" else "L": [("BUF", ["vdd" if name == "TIEHI" else "gnd"])]}
    match = re.fullmatch(r"(AO|OA)(I?)(\d+)", name)
    if match:
        inner, outer = ("AND", "OR") if match.group(1) == "AO" else ("OR", "AND")
        if match.group(2):
            outer = "N" + outer
        gates, terms = [], []
        for group in group_pins([int(d) for d in match.group(3)]):
            if len(group) == 1:
                terms.append(group[0])
            else:
                gates.append((inner, group))
                terms.append(f"#{len(gates) - 1}")
        gates.append((outer, terms))
        return {"Y": gates}
    return None


def gate_value(kind, inputs):
    if kind == "AND":
        return int(all(inputs))
    if kind == "OR":
        return int(any(inputs))
    if kind == "NAND":
        return 1 - int(all(inputs))
    if kind == "NOR":
        return 1 - int(any(inputs))
    if kind == "XOR":
        return sum(inputs) % 2
    if kind == "XNOR":
        return 1 - sum(inputs) % 2
    if kind == "NOT":
        return 1 - inputs[0]
    if kind == "BUF":
        return inputs[0]
    if kind == "MAJ":
        return int(sum(inputs) >= 2)
    if kind == "MUX":
        return inputs[1] if inputs[0] else inputs[2]
    fail(f"no gate {kind}")


def structure_value(gates, values):
    temporaries = []
    for kind, inputs in gates:
        bits = []
        for pin in inputs:
            if pin.startswith("#"):
                bits.append(temporaries[int(pin[1:])])
            elif pin in ("vdd", "gnd"):
                bits.append(int(pin == "vdd"))
            else:
                bits.append(values[pin])
        temporaries.append(gate_value(kind, bits))
    return temporaries[-1]


class CellModel:
    def __init__(self, cell, pins):
        self.cell = cell
        self.inputs = sorted(p for p, (d, _) in pins.items() if d == "input")
        self.outputs = sorted(p for p, (d, f) in pins.items() if d == "output")
        self.structure = cell_structure(cell)
        if self.structure is None:
            fail(f"no gate structure for {cell}")
        for gates in self.structure.values():
            for k, (kind, inputs) in enumerate(gates):
                gates[k] = (kind, [pin if pin in self.inputs or pin + "1" not in self.inputs
                                   else pin + "1" for pin in inputs])
        if sorted(self.structure) != self.outputs:
            fail(f"{cell}: outputs {self.outputs} against {sorted(self.structure)}")
        self.tables = {}
        for output in self.outputs:
            tree = parse_function(pins[output][1])
            table = []
            for bits in itertools.product((0, 1), repeat=len(self.inputs)):
                values = dict(zip(self.inputs, bits))
                expected = evaluate(tree, values)
                if structure_value(self.structure[output], values) != expected:
                    fail(f"{cell} {output}: gate structure differs from '{pins[output][1]}'")
                table.append(expected)
            self.tables[output] = table

    def reduce(self, output, constants):
        """Constant value (or None) and the inputs the output depends on."""
        table = self.tables[output]
        free = [k for k, pin in enumerate(self.inputs) if constants.get(pin) is None]
        seen, relevant = set(), set()
        width = len(self.inputs)
        for bits in itertools.product((0, 1), repeat=len(free)):
            index = 0
            values = [constants.get(pin) for pin in self.inputs]
            for k, bit in zip(free, bits):
                values[k] = bit
            for k in range(width):
                index |= values[k] << (width - 1 - k)
            seen.add(table[index])
            for k in free:
                if table[index ^ (1 << (width - 1 - k))] != table[index]:
                    relevant.add(self.inputs[k])
        value = seen.pop() if len(seen) == 1 else None
        return value, relevant


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*", "", netlist.read())
        self.ports, self.port_order = {}, []
        self.instances = []
        body = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if not body:
            fail(f"no module in {path}")
        self.top = body.group(1)
        for statement in body.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                if declaration.group(1) == "wire":
                    continue
                if declaration.group(1) == "inout":
                    fail(f"inout port {declaration.group(5)}")
                for name in declaration.group(5).split(","):
                    name = name.strip()
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{k}]" for k in range(low, high + 1)]
                    else:
                        bits = [name]
                    for bit in bits:
                        self.ports[bit] = declaration.group(1)
                        self.port_order.append(bit)
                continue
            if statement.startswith("assign"):
                fail(f"assign statement in the netlist: {statement[:60]}")
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"unparsed statement: {statement[:80]}")
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", instance.group(3), re.S):
                nets = self.nets_of(pin.group(2))
                connections[pin.group(1)] = nets
            self.instances.append((instance.group(1), instance.group(2).lstrip("\\"), connections))

    @staticmethod
    def nets_of(expression):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            parts = [part.strip() for part in expression[1:-1].split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            constant = re.fullmatch(r"1'b([01])", part)
            if constant:
                nets.append("vdd" if constant.group(1) == "1" else "gnd")
            else:
                nets.append(part.lstrip("\\").strip())
        return nets


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-order", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--single-clock", nargs="*", default=[], choices=CLOCK_PORTS)
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    os.makedirs(options.out, exist_ok=True)

    # instances by kind
    scan_flops, clock_gates, async_flops, lockups, macros, logic = {}, {}, {}, {}, {}, {}
    for cell, name, pins in netlist.instances:
        if cell.startswith(MACRO_PREFIX):
            macros[name] = (cell, pins)
        elif cell.startswith("SDFH"):
            scan_flops[name] = (cell, pins)
        elif cell.startswith("ICG"):
            clock_gates[name] = (cell, pins)
        elif cell.startswith("DFFASRHQN"):
            async_flops[name] = (cell, pins)
        elif cell.startswith("DLL"):
            lockups[name] = (cell, pins)
        elif re.match(r"(DFF|DHL|DLL|SDF|ICG)", cell):
            fail(f"no capture model for {cell} ({name})")
        else:
            logic[name] = (cell, pins)
    models = {cell: CellModel(cell, pins) for cell, pins in
              read_liberty(options.liberty, {c for c, _ in logic.values()}).items()}

    # drivers
    driver = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            driver[port] = ("port", port, None)

    def drive(net, entry):
        if net in (None, "vdd", "gnd"):
            return
        if net in driver:
            fail(f"net {net} has two drivers")
        driver[net] = entry

    for name, (cell, pins) in logic.items():
        for output in models[cell].outputs:
            drive(pins.get(output, [None])[0], ("logic", name, output))
    for name, (cell, pins) in scan_flops.items():
        drive(pins["QN"][0], ("scan", name, "QN"))
    for name, (cell, pins) in async_flops.items():
        drive(pins["QN"][0], ("async", name, "QN"))
    for name, (cell, pins) in lockups.items():
        drive(pins["Q"][0], ("lockup", name, "Q"))
    for name, (cell, pins) in clock_gates.items():
        drive(pins["GCLK"][0], ("gate", name, "GCLK"))
    for name, (cell, pins) in macros.items():
        for pin, nets in pins.items():
            if pin.endswith("_out"):
                for net in nets:
                    drive(net, ("macro", name, pin))

    # scan chains, traced back from each scan_out
    def through_buffers(net):
        inversions = 0
        while True:
            entry = driver.get(net)
            if entry is None:
                fail(f"undriven net {net}")
            if entry[0] == "logic":
                cell, pins = logic[entry[1]]
                base = base_name(cell)
                if base in ("INV", "CKINVDC"):
                    inversions += 1
                elif not re.fullmatch(r"BUF|HB\d", base):
                    return entry, inversions
                net = pins["A"][0]
                continue
            return entry, inversions

    chains = []
    for chain in range(32):
        entry, inversions = through_buffers(f"scan_out[{chain}]")
        flops, polarity = [], [inversions]
        while entry[0] != "port":
            if entry[0] == "scan":
                flops.append(entry[1])
                polarity.append(0)
                entry, inversions = through_buffers(scan_flops[entry[1]][1]["SI"][0])
                polarity[-1] += inversions
            elif entry[0] == "lockup":
                entry, inversions = through_buffers(lockups[entry[1]][1]["D"][0])
                polarity[-1] += inversions
            else:
                fail(f"chain {chain} passes {entry}")
        if entry[1] != f"scan_in[{chain}]":
            fail(f"chain {chain} starts at {entry[1]}")
        flops.reverse()
        # polarity[0] is scan_out's buffering, the rest run from scan_out back to scan_in
        out_inversions = polarity[0]
        si_inversions = list(reversed(polarity[1:]))
        chains.append((flops, si_inversions, out_inversions))

    with open(options.scan_order) as table:
        rows = [row for row in csv.reader(line for line in table if not line.startswith("#"))][1:]
    listed = collections.defaultdict(list)
    for row in rows:
        if row[2] == "flop":
            listed[int(row[0])].append(row[3])
    for chain, (flops, _, _) in enumerate(chains):
        if listed[chain] != flops:
            fail(f"chain {chain} differs from the scan table")

    # clock domains and clock gates of each flop
    def clock_of(net):
        gates, inversions = [], 0
        while True:
            entry = driver.get(net)
            if entry is None:
                fail(f"undriven clock net {net}")
            if entry[0] == "port":
                if entry[1] not in CLOCK_PORTS:
                    fail(f"clock from port {entry[1]}")
                return entry[1], inversions, gates
            if entry[0] == "gate":
                gates.append(entry[1])
                net = clock_gates[entry[1]][1]["CLK"][0]
                continue
            if entry[0] == "logic":
                cell, pins = logic[entry[1]]
                base = base_name(cell)
                if base in ("INV", "CKINVDC"):
                    inversions += 1
                elif not re.fullmatch(r"BUF|HB\d", base):
                    fail(f"clock passes {cell} {entry[1]}")
                net = pins["A"][0]
                continue
            fail(f"clock driven by {entry}")

    domain, gating = {}, {}
    for name, (cell, pins) in scan_flops.items():
        port, inversions, gates = clock_of(pins["CLK"][0])
        domain[name] = f"{port} {'fall' if inversions % 2 else 'rise'}"
        gating[name] = gates
    clock_nets = set()
    for name, (cell, pins) in itertools.chain(scan_flops.items(), clock_gates.items(),
                                              lockups.items(), async_flops.items()):
        clock_nets.add(pins["CLK"][0])
    for name, (cell, pins) in clock_gates.items():
        clock_nets.add(pins["GCLK"][0])
    # A macro clock pin may have a clock buffer of its own
    for name, (cell, pins) in macros.items():
        if "clk" in pins:
            clock_nets.add(pins["clk"][0])
    clock_cells = set()
    changed = True
    while changed:
        changed = False
        for net in list(clock_nets):
            entry = driver.get(net)
            if entry and entry[0] == "logic" and entry[1] not in clock_cells:
                clock_cells.add(entry[1])
                clock_nets.add(logic[entry[1]][1]["A"][0])
                changed = True
            elif entry and entry[0] == "gate":
                source = clock_gates[entry[1]][1]["CLK"][0]
                if source not in clock_nets:
                    clock_nets.add(source)
                    changed = True

    # constants under test mode
    constant = {"vdd": 1, "gnd": 0}
    for port, value in HELD_PORTS.items():
        constant[port] = value
    order, pending = [], {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in logic.items():
        if name in clock_cells:
            continue
        inputs = [pins.get(pin, [None])[0] for pin in models[cell].inputs]
        if None in inputs:
            fail(f"{name} has an open input")
        pending[name] = sum(1 for net in inputs if driver.get(net, ("const",))[0] == "logic"
                            and driver[net][1] not in clock_cells)
        for net in inputs:
            loads[net].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        cell, pins = logic[name]
        for output in models[cell].outputs:
            for load in loads.get(pins.get(output, [None])[0], []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    if len(order) != len(pending):
        fail(f"combinational loop: {len(pending) - len(order)} cells not ordered")

    async_value = {}
    relevant_of = {}

    def settle():
        for name in order:
            cell, pins = logic[name]
            values = {pin: constant.get(pins[pin][0]) for pin in models[cell].inputs}
            for output in models[cell].outputs:
                value, relevant = models[cell].reduce(output, values)
                relevant_of[(name, output)] = relevant
                net = pins.get(output, [None])[0]
                if net is None:
                    continue
                if value is not None:
                    constant[net] = value
                else:
                    constant.pop(net, None)

    settle()
    for name, (cell, pins) in async_flops.items():
        reset, preset = constant.get(pins["RESETN"][0]), constant.get(pins["SETN"][0])
        if reset == 0 and preset != 0:
            async_value[name] = 1
        elif preset == 0 and reset != 0:
            async_value[name] = 0
        if name in async_value:
            constant[pins["QN"][0]] = async_value[name]
    settle()

    # support of every net: unknown sources and clock domains
    flags = {"x": 1}
    domains = sorted(set(domain.values()))
    for index, name in enumerate(domains):
        flags[name] = 2 << index
    support = collections.defaultdict(int)
    for name, (cell, pins) in scan_flops.items():
        support[pins["QN"][0]] |= flags[domain[name]]
    for name, (cell, pins) in async_flops.items():
        if name not in async_value:
            support[pins["QN"][0]] |= flags["x"]
    for name, (cell, pins) in macros.items():
        for pin, nets in pins.items():
            if pin.endswith("_out"):
                for net in nets:
                    support[net] |= flags["x"]
    for name in order:
        cell, pins = logic[name]
        for output in models[cell].outputs:
            net = pins.get(output, [None])[0]
            if net is None or net in constant:
                continue
            for pin in relevant_of[(name, output)]:
                support[net] |= support[pins[pin][0]]

    # bench nets
    names = {}

    def bench(net):
        if net in ("vdd", "gnd"):
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    statements, map_rows = [], []

    def emit(target, kind, inputs, what):
        statements.append(f"{target} = {kind}({', '.join(inputs)})")
        map_rows.append((len(statements) - 1, target, kind, what))

    # inputs: ports, flop states in chain order, unknown sources
    primary_inputs = [p for p in netlist.port_order if netlist.ports[p] == "input"
                      and p not in CLOCK_PORTS and p not in HELD_PORTS]
    state_inputs = [(chain, position, flop) for chain, (flops, _, _) in enumerate(chains)
                    for position, flop in enumerate(flops)]
    if len(state_inputs) != len(scan_flops):
        fail(f"{len(scan_flops) - len(state_inputs)} scan flops on no chain")
    unknown_inputs = []
    for name, (cell, pins) in sorted(macros.items()):
        for pin, nets in sorted(pins.items()):
            if pin.endswith("_out"):
                unknown_inputs.extend((f"{name}/{pin}[{len(nets) - 1 - k}]", net)
                                      for k, net in enumerate(nets))
    for name, (cell, pins) in sorted(async_flops.items()):
        if name not in async_value:
            unknown_inputs.append((f"{name}/QN", pins["QN"][0]))
    state_name = {flop: f"s{k}" for k, (_, _, flop) in enumerate(state_inputs)}
    unknown_name = {net: f"u{k}" for k, (_, net) in enumerate(unknown_inputs)}

    # held ports and constant sources
    for port, value in HELD_PORTS.items():
        emit(bench(port), "BUF", ["vdd" if value else "gnd"], f"port {port} held")
    for _, net in unknown_inputs:
        emit(bench(net), "BUF", [unknown_name[net]], "unknown source")
    for name, value in sorted(async_value.items()):
        emit(bench(async_flops[name][1]["QN"][0]), "BUF", ["vdd" if value else "gnd"],
             f"{name} QN held by its reset")
    for chain, position, flop in state_inputs:
        emit(bench(scan_flops[flop][1]["QN"][0]), "NOT", [state_name[flop]], f"{flop} QN")
    for name, (cell, pins) in lockups.items():
        emit(bench(pins["Q"][0]), "BUF", [bench(pins["D"][0])], f"{name} lockup")

    # logic cells
    port_net = {port: bench(port) for port in primary_inputs}
    for name in order:
        cell, pins = logic[name]
        for output, gates in models[cell].structure.items():
            if pins.get(output, [None])[0] is None:
                continue
            temporaries = []
            for index, (kind, inputs) in enumerate(gates):
                nets = []
                for pin in inputs:
                    if pin.startswith("#"):
                        nets.append(temporaries[int(pin[1:])])
                    elif pin in ("vdd", "gnd"):
                        nets.append(pin)
                    else:
                        nets.append(bench(pins[pin][0]))
                target = bench(pins[output][0]) if index == len(gates) - 1 else \
                    f"t{len(statements)}"
                emit(target, kind, nets, f"{name} {cell} {output}" +
                     ("" if index == len(gates) - 1 else " inner"))
                temporaries.append(target)

    # clock gate enables and captured values
    enables = {}
    for name, (cell, pins) in sorted(clock_gates.items()):
        enables[name] = f"e_{len(enables)}"
        emit(enables[name], "OR", [bench(pins["ENA"][0]), bench(pins["SE"][0])], f"{name} {cell} enable")
    captured = {}
    for index, (chain, position, flop) in enumerate(state_inputs):
        cell, pins = scan_flops[flop]
        emit(f"d{index}", "BUF", [bench(pins["D"][0])], f"{flop} {cell} D")
        captured[flop] = f"d{index}"
        if gating[flop]:
            enable = enables[gating[flop][0]]
            if len(gating[flop]) > 1:
                enable = f"g{index}"
                emit(enable, "AND", [enables[g] for g in gating[flop]], f"{flop} clock gates")
            emit(f"c{index}", "MUX", [enable, f"d{index}", state_name[flop]], f"{flop} held by its clock gate")
            captured[flop] = f"c{index}"

    # observation points and their masks
    def net_support(net):
        return 0 if constant.get(net) is not None else support[net]

    def flop_support(flop):
        cell, pins = scan_flops[flop]
        if constant.get(pins["SE"][0]) != 0:
            fail(f"{flop}: SE is not held at 0 in capture")
        mask = net_support(pins["D"][0])
        for gate in gating[flop]:
            for pin in ("ENA", "SE"):
                mask |= net_support(clock_gates[gate][1][pin][0])
        return mask

    observed_states, masked_macro, masked_clock = [], [], []
    for chain, position, flop in state_inputs:
        mask = flop_support(flop)
        other = mask & ~(flags["x"] | flags[domain[flop]])
        if mask & flags["x"]:
            masked_macro.append((chain, position, flop))
        elif other:
            masked_clock.append((chain, position, flop))
        else:
            observed_states.append((chain, position, flop))
    primary_outputs = [p for p in netlist.port_order if netlist.ports[p] == "output"]
    observed_ports, masked_ports = [], []
    for port in primary_outputs:
        (masked_ports if support[port] & flags["x"] else observed_ports).append(port)
    macro_inputs = []
    for name, (cell, pins) in sorted(macros.items()):
        for pin, nets in sorted(pins.items()):
            if not pin.endswith("_out") and pin != "clk":
                macro_inputs.extend(n for n in nets if n not in ("vdd", "gnd", None))

    # statements in topological order
    defined = {s.split(" = ")[0]: k for k, s in enumerate(statements)}
    arguments = [re.search(r"\((.*)\)", s).group(1).split(", ") for s in statements]
    placed, sorted_rows, visiting = set(), [], set()
    for start in range(len(statements)):
        stack = [(start, 0)]
        while stack:
            index, next_argument = stack.pop()
            if index in placed:
                continue
            visiting.add(index)
            for k in range(next_argument, len(arguments[index])):
                source = defined.get(arguments[index][k])
                if source is not None and source not in placed:
                    if source in visiting:
                        fail(f"loop through {statements[source]}")
                    stack.append((index, k + 1))
                    stack.append((source, 0))
                    break
            else:
                visiting.discard(index)
                placed.add(index)
                sorted_rows.append(index)
    statements = [statements[k] for k in sorted_rows]
    map_rows = [(position,) + map_rows[k][1:] for position, k in enumerate(sorted_rows)]

    # constants of test mode folded into the gates, unobserved gates left out
    def reduce(free_ports, outputs, fold=True):
        value, kept = {"vdd": 1, "gnd": 0}, []
        for statement in statements:
            target, rest = statement.split(" = ")
            kind = rest[:rest.index("(")]
            arguments = rest[rest.index("(") + 1:-1].split(", ")
            if kind == "BUF" and any(target == bench(p) for p in free_ports):
                arguments = [f"free_{p}" for p in free_ports if target == bench(p)]
            known = [value.get(a) for a in arguments]
            result = None
            if not fold:
                kept.append((target, kind, arguments))
                continue
            if kind in ("BUF", "NOT"):
                if known[0] is not None:
                    result = known[0] ^ (kind == "NOT")
            elif kind in ("AND", "NAND", "OR", "NOR"):
                control = 0 if kind in ("AND", "NAND") else 1
                inverted = kind in ("NAND", "NOR")
                if control in known:
                    result = control ^ inverted
                else:
                    arguments = [a for a, v in zip(arguments, known) if v is None]
                    if not arguments:
                        result = (1 - control) ^ inverted
                    elif len(arguments) == 1:
                        kind = "NOT" if inverted else "BUF"
            elif kind in ("XOR", "XNOR"):
                parity = sum(v for v in known if v is not None) + (kind == "XNOR")
                arguments = [a for a, v in zip(arguments, known) if v is None]
                if not arguments:
                    result = parity % 2
                elif parity % 2 != (kind == "XNOR") or len(arguments) == 1:
                    kind = ("XOR" if parity % 2 == 0 else "XNOR") if len(arguments) > 1 else \
                        ("BUF" if parity % 2 == 0 else "NOT")
            elif kind == "MAJ":
                constants = [v for v in known if v is not None]
                others = [a for a, v in zip(arguments, known) if v is None]
                if len(constants) >= 2 and (constants.count(0) >= 2 or constants.count(1) >= 2):
                    result = int(constants.count(1) >= 2)
                elif len(constants) == 1:
                    kind, arguments = ("OR" if constants[0] else "AND"), others
                elif len(constants) == 2:
                    kind, arguments = "BUF", others
            elif kind == "MUX":
                if known[0] is not None:
                    chosen = arguments[1] if known[0] else arguments[2]
                    if value.get(chosen) is not None:
                        result = value[chosen]
                    else:
                        kind, arguments = "BUF", [chosen]
                elif known[1] is not None and known[1] == known[2]:
                    result = known[1]
            if result is not None:
                value[target] = result
            else:
                arguments = [a if value.get(a) is None or a in ("vdd", "gnd") else
                             ("vdd" if value[a] else "gnd") for a in arguments]
                kept.append((target, kind, arguments))
        for target in outputs:
            if target in value:
                kept.append((target, "BUF", ["vdd" if value[target] else "gnd"]))
        live, stack = set(), list(outputs)
        producer = {target: (kind, arguments) for target, kind, arguments in kept}
        while stack:
            name = stack.pop()
            if name in live or name not in producer:
                continue
            live.add(name)
            stack.extend(producer[name][1])
        return [f"{target} = {kind}({', '.join(arguments)})" for target, kind, arguments in kept
                if target in live]

    def write(path, outputs, free_ports=(), full=False, fold=True):
        body = statements if full else reduce(list(free_ports), outputs, fold)
        with open(path, "w") as out:
            out.write(f"# Generated by scripts/atpg_model.py from {options.netlist}. Do not edit.\n")
            for port in primary_inputs:
                out.write(f"INPUT({port_net[port]})\n")
            for chain, position, flop in state_inputs:
                out.write(f"INPUT({state_name[flop]})\n")
            for _, net in unknown_inputs:
                out.write(f"INPUT({unknown_name[net]})\n")
            for port in HELD_PORTS:
                out.write(f"INPUT(free_{port})\n")
            for net in outputs:
                out.write(f"OUTPUT({net})\n")
            for statement in body:
                out.write(statement + "\n")
        return len(body)

    def state_outputs(entries):
        return [captured[flop] for _, _, flop in entries]

    capture_outputs = [bench(p) for p in observed_ports] + state_outputs(observed_states)
    macro_outputs = capture_outputs + [bench(p) for p in masked_ports] + \
        state_outputs(masked_macro) + sorted({bench(n) for n in macro_inputs})
    clock_outputs = macro_outputs + state_outputs(masked_clock)
    # one ATPG partition a chain, the ports with chain 0 and the macros' pins
    # last; the two wider networks tell what the macros and the clocks hide
    macro_pins = sorted({bench(n) for n in macro_inputs})
    partitions = []
    for variant, states, pins in (("capture", observed_states, []),
                                  ("macros_free", observed_states + masked_macro, macro_pins),
                                  ("clocks_free", observed_states + masked_macro + masked_clock, macro_pins)):
        by_chain = collections.defaultdict(list)
        for entry in states:
            by_chain[entry[0]].append(entry)
        groups = [state_outputs(by_chain[chain]) for chain in range(len(chains))]
        groups[0] = [bench(p) for p in observed_ports + (masked_ports if pins else [])] + groups[0]
        if pins:
            groups.append(pins)
        for index, outputs in enumerate(groups):
            size = write(f"{options.out}/fae_{variant}_p{index:02d}.bench", outputs)
            if variant == "capture":
                partitions.append(size)

    tap_inputs = sorted({bench(pins[pin][0]) for name, (cell, pins) in async_flops.items()
                         for pin in ("D", "RESETN", "SETN") if pins[pin][0] not in ("vdd", "gnd")})
    sizes = {
        "capture": write(f"{options.out}/fae_capture.bench", capture_outputs),
        "macros_free": write(f"{options.out}/fae_macros_free.bench", macro_outputs),
        "clocks_free": write(f"{options.out}/fae_clocks_free.bench", clock_outputs),
        "connected": write(f"{options.out}/fae_connected.bench", clock_outputs, HELD_PORTS, fold=False),
        "tap_observed": write(f"{options.out}/fae_tap_observed.bench", clock_outputs + tap_inputs,
                              HELD_PORTS, fold=False),
        "full": write(f"{options.out}/fae_full.bench", clock_outputs, full=True),
    }

    # Single-clock capture: a capture that pulses one clock alone observes
    # that clock's flops masked across clocks, while the flops of the other
    # clocks keep their loaded state
    single_clock = {port: [] for port in options.single_clock}
    for entry in masked_clock:
        port = domain[entry[2]].split()[0]
        same_port = sum(flags[name] for name in domains if name.split()[0] == port)
        if port in single_clock and flop_support(entry[2]) & same_port & ~flags[domain[entry[2]]] == 0:
            single_clock[port].append(entry)
    single_observed = {}
    for port, entries in single_clock.items():
        if not entries:
            fail(f"no flop of {port} is masked across clocks, so {port} needs no single-clock capture")
        sizes[f"clock_{port}"] = write(f"{options.out}/fae_clock_{port}.bench", state_outputs(entries))
        unmasked = {flop for _, _, flop in entries}
        observed, outputs = [], [bench(p) for p in observed_ports]
        for chain, position, flop in state_inputs:
            if domain[flop].split()[0] != port:
                observed.append([chain, position])
                outputs.append(state_name[flop])
            elif flop in unmasked or not flop_support(flop) & ~flags[domain[flop]]:
                observed.append([chain, position])
                outputs.append(captured[flop])
        single_observed[port] = observed
        sizes[f"single_{port}"] = write(f"{options.out}/fae_single_{port}.bench", outputs)
    sizes["capture_clocks"] = write(f"{options.out}/fae_capture_clocks.bench",
                                    capture_outputs + state_outputs(sum(single_clock.values(), [])))

    # map for the pattern writer
    description = {
        "netlist": options.netlist,
        "ports": [[p, netlist.ports[p]] for p in netlist.port_order],
        "primary_inputs": primary_inputs,
        "held_ports": HELD_PORTS,
        "unknown_inputs": [name for name, _ in unknown_inputs],
        "primary_outputs": primary_outputs,
        "observed_ports": observed_ports,
        "chains": [{"flops": flops, "si_inversions": si, "out_inversions": out,
                    "domains": [domain[f] for f in flops]} for flops, si, out in chains],
        "observed_states": [[c, p] for c, p, _ in observed_states],
        "masked_macro": [[c, p] for c, p, _ in masked_macro],
        "masked_clock": [[c, p] for c, p, _ in masked_clock],
        "single_clock": single_observed,
    }
    with open(f"{options.out}/fae_atpg_map.json", "w") as out:
        json.dump(description, out)
    with open(f"{options.out}/fae_atpg_gates.tsv", "w") as out:
        out.write("# Generated by scripts/atpg_model.py. Do not edit.\n")
        out.write("gate\tnet\tkind\tsource\n")
        for row in map_rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    with open(f"{options.out}/fae_atpg_nets.tsv", "w") as out:
        out.write("# Generated by scripts/atpg_model.py. Do not edit.\n")
        for net, name in names.items():
            out.write(f"{name}\t{net}\n")

    inner = sum(1 for row in map_rows if row[3].endswith(" inner"))
    print(f"atpg_model: {len(logic)} logic cells ({len(clock_cells)} on clock nets, left out), "
          f"{len(scan_flops)} scan flops, {len(clock_gates)} clock gates, {len(async_flops)} reset-held "
          f"or unknown flops ({len(async_value)} held), {len(lockups)} lockups, {len(macros)} macros")
    print("atpg_model: gates " + ", ".join(f"{k} {v}" for k, v in sizes.items()))
    print(f"atpg_model: {len(partitions)} partitions of {min(partitions)} to {max(partitions)} gates, "
          f"{sum(partitions)} in all")
    print(f"atpg_model: {len(statements)} gates ({inner} inside complex cells), "
          f"{len(primary_inputs)} inputs, {len(state_inputs)} states, {len(unknown_inputs)} unknown sources")
    print(f"atpg_model: observed {len(observed_states)} states and {len(observed_ports)} outputs; "
          f"masked {len(masked_macro)} states behind the macros, {len(masked_clock)} across clocks, "
          f"{len(masked_ports)} outputs behind the macros")
    print("atpg_model: observed by a single-clock capture " +
          ", ".join(f"{port} {len(entries)}" for port, entries in sorted(single_clock.items())))
    held = sorted(n for n in constant if n in names)
    print(f"atpg_model: {len(held)} nets held constant in capture")


if __name__ == "__main__":
    main()
