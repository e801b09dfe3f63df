#!/usr/bin/env python3
# =============================================================================
# pattern_sim.py: scan pattern simulation of the fae netlist
# =============================================================================
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import atpg_model  # noqa: E402
import scan_shift_sim  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests/scan/fae_pattern_tb.sv")
CLOCKS = ("core_clk", "apb_clk", "tck")
MODE_PORTS = ("test_mode", "scan_en")
MACROS = ("fakeram7_2048x39", "fakeram_256x64", "fakeram7_256x32")

# Tester cycle of the protocol in ns: inputs, output strobe, clock pulse
PERIOD = 10.0
INPUT_TIME = 0.0
STROBE_TIME = 4.0
RISE_TIME = 5.0
FALL_TIME = 8.0


EVENTS = {"ForceDown": "D", "ForceUp": "U", "CompareLow": "L", "CompareHigh": "H",
          "CompareUnknown": "X", "ForceUnknown": "N"}


class PatternError(Exception):
    pass


SUMMARY_LINES = []
SUMMARY_PATH = None


def report(line):
    print(line)
    SUMMARY_LINES.append(line)


def fail(message):
    print(f"pattern_sim: {message}", file=sys.stderr)
    SUMMARY_LINES.append(f"pattern_sim: FAIL: {message}")
    write_summary()
    sys.exit(1)


def write_summary():
    if SUMMARY_PATH:
        with open(SUMMARY_PATH, "w") as summary:
            summary.write("\n".join(SUMMARY_LINES) + "\n")


def grouped(number):
    return f"{number:,}"


# -----------------------------------------------------------------------------
# STIL text
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<quoted>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};:=])
  | (?P<word>[^\s{};:="']+)
  )""", re.S | re.X)


class Token:
    __slots__ = ("kind", "text", "offset")

    def __init__(self, kind, text, offset):
        self.kind = kind
        self.text = text
        self.offset = offset

    @property
    def name(self):
        return self.text[1:-1] if self.kind == "quoted" else self.text


class Statement:
    __slots__ = ("words", "body", "offset")

    def __init__(self, words, body, offset):
        self.words = words
        self.body = body
        self.offset = offset


class StilText:
    def __init__(self, path):
        self.path = path
        with open(path) as stil_file:
            self.text = stil_file.read()
        self.tokens = self.tokenize()
        self.position = 0
        self.statements = self.block(top=True)

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def error(self, offset, message):
        raise PatternError(f"{self.path}:{self.line(offset)}: {message}")

    def tokenize(self):
        tokens = []
        offset = 0
        end = len(self.text.rstrip())
        while offset < end:
            match = TOKEN.match(self.text, offset)
            if not match:
                self.error(offset, f"cannot read '{self.text[offset:offset + 20].strip()}'")
            kind = match.lastgroup
            if kind not in ("comment", "ann"):
                tokens.append(Token(kind, match.group(kind), match.start(kind)))
            offset = match.end()
        return tokens

    def block(self, top=False):
        statements = []
        words = []
        while self.position < len(self.tokens):
            token = self.tokens[self.position]
            self.position += 1
            if token.text == ";" and token.kind == "punct":
                if not words:
                    self.error(token.offset, "empty statement")
                statements.append(Statement(words, None, words[0].offset))
                words = []
            elif token.text == "{" and token.kind == "punct":
                if not words:
                    self.error(token.offset, "block without a keyword")
                body = self.block()
                statements.append(Statement(words, body, words[0].offset))
                words = []
            elif token.text == "}" and token.kind == "punct":
                if top:
                    self.error(token.offset, "unmatched '}'")
                if words:
                    self.error(words[0].offset, "statement without ';'")
                return statements
            else:
                words.append(token)
        if not top:
            self.error(len(self.text), "file ends inside a block")
        if words:
            self.error(words[0].offset, "statement without ';'")
        return statements


def texts(statement):
    return [word.text for word in statement.words]


# -----------------------------------------------------------------------------
# STIL protocol
# -----------------------------------------------------------------------------
class Protocol:
    def __init__(self, stil):
        self.stil = stil
        self.directions = {}
        self.groups = {}
        self.chains = []
        self.waveforms = {}
        self.setup = []
        self.captures = {}
        self.pattern_statements = None
        self.read()

    def error(self, statement, message):
        self.stil.error(statement.offset, message)

    def read(self):
        seen = set()
        for statement in self.stil.statements:
            keyword = statement.words[0].text
            if keyword in seen and keyword != "PatternBurst":
                self.error(statement, f"second {keyword} block")
            seen.add(keyword)
            if keyword == "STIL":
                if texts(statement) != ["STIL", "1.0"] or statement.body is not None:
                    self.error(statement, "expected 'STIL 1.0;'")
            elif keyword == "Header":
                self.read_header(statement)
            elif keyword == "Signals":
                self.read_signals(statement)
            elif keyword == "SignalGroups":
                self.read_groups(statement)
            elif keyword == "ScanStructures":
                self.read_scan_structures(statement)
            elif keyword == "Timing":
                self.read_timing(statement)
            elif keyword == "PatternBurst":
                self.read_burst(statement)
            elif keyword == "PatternExec":
                self.read_exec(statement)
            elif keyword == "Procedures":
                self.read_procedures(statement)
            elif keyword == "MacroDefs":
                self.read_macros(statement)
            elif keyword == "Pattern":
                if len(statement.words) != 2 or statement.body is None:
                    self.error(statement, "expected 'Pattern NAME { ... }'")
                self.pattern_statements = statement.body
            else:
                self.error(statement, f"construct '{keyword}' is not part of the pattern format")
        for keyword in ("STIL", "Signals", "SignalGroups", "ScanStructures", "Timing",
                        "Procedures", "MacroDefs", "Pattern"):
            if keyword not in seen:
                raise PatternError(f"{self.stil.path}: no {keyword} block")
        self.check_groups()
        self.check_waveforms()

    # Header, burst and exec carry nothing that the simulation uses
    def read_header(self, statement):
        for item in statement.body or []:
            keyword = item.words[0].text
            if keyword in ("Title", "Date", "Source") and item.body is None:
                continue
            if keyword == "History" and not item.body:
                continue
            self.error(item, f"unexpected '{keyword}' in Header")

    def read_burst(self, statement):
        for item in statement.body or []:
            if item.words[0].text != "PatList" or item.body is None:
                self.error(item, "PatternBurst holds only a PatList")
            for entry in item.body:
                if len(entry.words) != 1 or entry.body is not None:
                    self.error(entry, "PatList holds pattern names only")

    def read_exec(self, statement):
        for item in statement.body or []:
            if item.words[0].text not in ("PatternBurst", "Timing") or len(item.words) != 2 or item.body:
                self.error(item, "PatternExec holds only PatternBurst and Timing")

    # Signals and groups
    def read_signals(self, statement):
        for item in statement.body:
            words = item.words
            if len(words) != 2 or words[0].kind not in ("quoted", "word") or words[1].text not in ("In", "Out"):
                self.error(item, "expected '\"name\" In;' or '\"name\" Out;'")
            for attribute in item.body or []:
                if texts(attribute) not in (["ScanIn"], ["ScanOut"]) or attribute.body is not None:
                    self.error(attribute, "unexpected signal attribute")
            name = words[0].name
            if name in self.directions:
                self.error(item, f"signal {name} listed twice")
            self.directions[name] = words[1].text

    def read_groups(self, statement):
        for item in statement.body:
            words = item.words
            if len(words) != 3 or words[0].kind not in ("quoted", "word") or words[1].text != "=" \
                    or words[2].kind != "expr":
                self.error(item, "expected '\"group\" = '\"a\" + \"b\"';'")
            for attribute in item.body or []:
                if texts(attribute) not in (["ScanIn"], ["ScanOut"]) or attribute.body is not None:
                    self.error(attribute, "unexpected group attribute")
            members = []
            for term in words[2].text[1:-1].split("+"):
                term = term.strip()
                if not re.fullmatch(r'"[^"]+"|\w+', term):
                    self.error(item, f"cannot read group term '{term}'")
                name = term.strip('"')
                if name in self.groups:
                    members.extend(self.groups[name])
                elif name in self.directions:
                    members.append(name)
                else:
                    self.error(item, f"group member {name} is no signal")
            self.groups[words[0].name] = members

    def check_groups(self):
        inputs = [name for name, direction in self.directions.items() if direction == "In"]
        outputs = [name for name, direction in self.directions.items() if direction == "Out"]
        for name in ("_clk", "_pi", "_po", "_si", "_so"):
            if name not in self.groups:
                raise PatternError(f"{self.stil.path}: no group {name}")
        if sorted(self.groups["_clk"]) != sorted(CLOCKS):
            raise PatternError(f"{self.stil.path}: _clk is not {' + '.join(CLOCKS)}")
        for port in CLOCKS + MODE_PORTS:
            if self.directions.get(port) != "In":
                raise PatternError(f"{self.stil.path}: no input {port}")
        expected_pi = sorted(name for name in inputs if name not in CLOCKS + MODE_PORTS)
        for group, expected in (("_pi", expected_pi), ("_po", sorted(outputs))):
            members = self.groups[group]
            if len(set(members)) != len(members) or sorted(members) != expected:
                missing = sorted(set(expected) - set(members))[:3]
                extra = sorted(set(members) - set(expected))[:3]
                raise PatternError(f"{self.stil.path}: {group} differs from the signals "
                                   f"(missing {missing}, extra {extra}, or repeated)")
        count = len(self.chains)
        if self.groups["_si"] != [f"scan_in[{index}]" for index in range(count)]:
            raise PatternError(f"{self.stil.path}: _si is not scan_in[0] to scan_in[{count - 1}]")
        if self.groups["_so"] != [f"scan_out[{index}]" for index in range(count)]:
            raise PatternError(f"{self.stil.path}: _so is not scan_out[0] to scan_out[{count - 1}]")

    # Scan chains
    def read_scan_structures(self, statement):
        chains = {}
        for item in statement.body:
            words = item.words
            match = re.fullmatch(r"chain(\d+)", words[1].name) if len(words) == 2 else None
            if words[0].text != "ScanChain" or not match or item.body is None:
                self.error(item, "expected 'ScanChain \"chainN\" { ... }'")
            fields = {}
            for field in item.body:
                if len(field.words) != 2 or field.body is not None:
                    self.error(field, "cannot read chain field")
                key = field.words[0].text
                if key not in ("ScanLength", "ScanIn", "ScanOut") or key in fields:
                    self.error(field, f"unexpected chain field '{key}'")
                fields[key] = field.words[1].name
            index = int(match.group(1))
            if set(fields) != {"ScanLength", "ScanIn", "ScanOut"} or not fields["ScanLength"].isdigit():
                self.error(item, f"chain{index} lacks its length, ScanIn or ScanOut")
            if fields["ScanIn"] != f"scan_in[{index}]" or fields["ScanOut"] != f"scan_out[{index}]":
                self.error(item, f"chain{index} does not run from scan_in[{index}] to scan_out[{index}]")
            if index in chains:
                self.error(item, f"chain{index} defined twice")
            chains[index] = int(fields["ScanLength"])
        if sorted(chains) != list(range(len(chains))) or not chains:
            raise PatternError(f"{self.stil.path}: chains are not numbered from 0 without gaps")
        self.chains = [chains[index] for index in range(len(chains))]

    # Waveforms
    def read_timing(self, statement):
        tables = [item for item in statement.body]
        if len(tables) != 1 or tables[0].words[0].text != "WaveformTable" or len(tables[0].words) != 2:
            self.error(statement, "expected one WaveformTable")
        table = tables[0]
        self.table_name = table.words[1].name
        period = None
        for item in table.body or []:
            keyword = item.words[0].text
            if keyword == "Period" and len(item.words) == 2 and item.body is None:
                period = self.time(item, item.words[1])
            elif keyword == "Waveforms" and item.body is not None and len(item.words) == 1:
                for waveform in item.body:
                    self.read_waveform(waveform)
            else:
                self.error(item, f"unexpected '{keyword}' in WaveformTable")
        if period != PERIOD:
            self.error(table, f"period is {period} ns, the protocol's is {PERIOD:g} ns")

    def time(self, statement, token):
        match = re.fullmatch(r"'\s*(\d+(?:\.\d+)?)\s*(ns|ps)?\s*'", token.text)
        if token.kind != "expr" or not match or (not match.group(2) and float(match.group(1)) != 0):
            self.error(statement, f"cannot read time {token.text}")
        return float(match.group(1)) / (1000 if match.group(2) == "ps" else 1)

    def signals_of(self, statement, token):
        name = token.name
        if name in self.groups:
            return self.groups[name]
        if name in self.directions:
            return [name]
        self.error(statement, f"{name} is no signal or group")

    def read_waveform(self, waveform):
        if len(waveform.words) != 1 or waveform.body is None:
            self.error(waveform, "expected '\"signal\" { WFC { events } }'")
        signals = self.signals_of(waveform, waveform.words[0])
        for definition in waveform.body:
            if len(definition.words) != 1 or definition.body is None:
                self.error(definition, "expected 'WFC { events }'")
            characters = definition.words[0].text
            events = [[] for _ in characters]
            for event in definition.body:
                if len(event.words) != 2 or event.body is not None:
                    self.error(event, "expected \"'time' EVENT;\"")
                at = self.time(event, event.words[0])
                codes = [EVENTS.get(code, code) for code in event.words[1].text.split("/")]
                if len(codes) == 1:
                    codes = codes * len(characters)
                if len(codes) != len(characters):
                    self.error(event, "event list does not match the waveform characters")
                for index, code in enumerate(codes):
                    events[index].append((at, code))
            for signal in signals:
                for character, sequence in zip(characters, events):
                    self.waveforms.setdefault(signal, {})[character] = sequence

    # The bench applies the protocol's waveforms, so every waveform that
    # the file can use must be that of the protocol.
    def check_waveforms(self):
        drive = {"0": [(INPUT_TIME, "D")], "1": [(INPUT_TIME, "U")]}
        pulse = {"0": [(INPUT_TIME, "D")], "P": [(INPUT_TIME, "D"), (RISE_TIME, "U"), (FALL_TIME, "D")]}
        strobe = {"L": [(STROBE_TIME, "L")], "H": [(STROBE_TIME, "H")], "X": []}
        for signal, direction in self.directions.items():
            defined = self.waveforms.get(signal, {})
            wanted = pulse if signal in CLOCKS else drive if direction == "In" else strobe
            for character, sequence in wanted.items():
                if character not in defined:
                    raise PatternError(f"{self.stil.path}: no waveform '{character}' for {signal}")
                actual = defined[character]
                if direction == "Out":
                    actual = [(at, code) for at, code in actual if code not in ("X", "N")]
                else:
                    actual = [event for index, event in enumerate(actual)
                              if index == 0 or event[1] != actual[index - 1][1]]
                    if signal in CLOCKS and character == "P" and actual == sequence[1:]:
                        actual = sequence
                if actual != sequence:
                    raise PatternError(f"{self.stil.path}: waveform '{character}' of {signal} is {actual}, "
                                       f"the protocol's is {sequence}")

    # Procedures and the setup macro
    def vector_assignments(self, vector):
        if texts(vector) != ["V"] or vector.body is None:
            self.error(vector, "expected 'V { ... }'")
        values = {}
        for item in vector.body:
            words = item.words
            if len(words) < 3 or words[1].text != "=" or item.body is not None:
                self.error(item, "expected '\"signal\" = value;'")
            name = words[0].name
            if name in values:
                self.error(item, f"{name} assigned twice")
            values[name] = ("".join(word.text for word in words[2:]), item)
        return values

    def procedure_body(self, statement):
        body = list(statement.body or [])
        if body and body[0].words[0].text == "W":
            if len(body[0].words) != 2 or body[0].words[1].name != self.table_name:
                self.error(body[0], f"waveform table is not {self.table_name}")
            body = body[1:]
        return body

    def check_fixed(self, values, statement, fixed):
        for name, value in fixed.items():
            if name not in values or values[name][0] != value:
                self.error(statement, f"expected {name} = {value}")

    def references(self, values, name, width, statement):
        text = values.get(name, (None,))[0]
        if text not in ("#", "#" * width, f"\\r{width}#"):
            self.error(statement, f"expected {name} = # for each of its {width} signals")

    def read_procedures(self, statement):
        found = set()
        for procedure in statement.body:
            name = procedure.words[0].name
            if len(procedure.words) != 1 or procedure.body is None:
                self.error(procedure, "expected '\"name\" { ... }'")
            body = self.procedure_body(procedure)
            count = len(self.chains)
            if name == "load_unload":
                if len(body) != 2 or texts(body[1]) != ["Shift"] or not body[1].body or len(body[1].body) != 1:
                    self.error(procedure, "load_unload must be one V and one Shift { V }")
                first = self.vector_assignments(body[0])
                if set(first) != {"test_mode", "scan_en", "_clk"}:
                    self.error(body[0], "first vector of load_unload sets test_mode, scan_en and _clk only")
                self.check_fixed(first, body[0], {"test_mode": "1", "scan_en": "1", "_clk": "000"})
                shift = self.vector_assignments(body[1].body[0])
                if set(shift) != {"_si", "_so", "_clk"}:
                    self.error(body[1], "shift vector sets _si, _so and _clk only")
                self.check_fixed(shift, body[1], {"_clk": "PPP"})
                self.references(shift, "_si", count, body[1])
                self.references(shift, "_so", count, body[1])
            elif name in self.capture_pulses():
                if len(body) != 1:
                    self.error(procedure, f"{name} must be one V")
                vector = self.vector_assignments(body[0])
                if set(vector) != {"test_mode", "scan_en", "_pi", "_po", "_clk"}:
                    self.error(body[0], f"{name} vector sets test_mode, scan_en, _pi, _po and _clk only")
                self.check_fixed(vector, body[0], {"test_mode": "1", "scan_en": "0",
                                                   "_clk": self.capture_pulses()[name]})
                self.captures[name] = "".join("P" if name in ("capture", f"capture_{clock}") else "0"
                                              for clock in CLOCKS)
                self.references(vector, "_pi", len(self.groups["_pi"]), body[0])
                self.references(vector, "_po", len(self.groups["_po"]), body[0])
            else:
                self.error(procedure, f"procedure {name} is not part of the protocol")
            found.add(name)
        if "load_unload" not in found or "capture" not in found:
            raise PatternError(f"{self.stil.path}: procedures load_unload and capture are both needed")

    # A capture pulses all three clocks, and capture_CLOCK that clock alone.
    # The _clk value follows the group's order of the clocks.
    def capture_pulses(self):
        if "_clk" not in self.groups:
            raise PatternError(f"{self.stil.path}: Procedures come before the group _clk")
        order = self.groups["_clk"]
        pulses = {"capture": "P" * len(order)}
        for clock in CLOCKS:
            pulses[f"capture_{clock}"] = "".join("P" if name == clock else "0" for name in order)
        return pulses

    def read_macros(self, statement):
        for macro in statement.body:
            if len(macro.words) != 1 or macro.words[0].name != "test_setup" or macro.body is None:
                self.error(macro, "the only macro is test_setup")
            pi = ["x"] * len(self.groups["_pi"])
            position = {name: index for index, name in enumerate(self.groups["_pi"])}
            for count, vector in enumerate(self.procedure_body(macro)):
                values = self.vector_assignments(vector)
                fixed = {"test_mode": "1", "scan_en": "1", "_clk": "000"}
                if count > 0:
                    fixed = {name: value for name, value in fixed.items() if name in values}
                self.check_fixed(values, vector, fixed)
                for name, (value, item) in values.items():
                    if name in fixed:
                        continue
                    members = self.signals_of(item, item.words[0])
                    if any(member not in position for member in members):
                        self.error(item, f"test_setup may set _pi bits only, not {name}")
                    if len(value) != len(members) or set(value) - {"0", "1"}:
                        self.error(item, f"{name} needs {len(members)} characters of 0 and 1")
                    for member, character in zip(members, value):
                        pi[position[member]] = character
                self.setup.append("".join(pi))
        if not self.setup:
            raise PatternError(f"{self.stil.path}: test_setup holds no vector")
        if "x" in self.setup[-1]:
            unset = [name for name, value in zip(self.groups["_pi"], self.setup[-1]) if value == "x"]
            raise PatternError(f"{self.stil.path}: test_setup leaves {len(unset)} _pi bits unset, "
                               f"{', '.join(unset[:3])} among them")


# -----------------------------------------------------------------------------
# Pattern list
# -----------------------------------------------------------------------------
class Load:
    def __init__(self, label, statement):
        self.label = label
        self.statement = statement
        self.pattern = None
        self.scan_in = []
        self.scan_out = []
        self.capture = None


def read_value(protocol, item, length, allowed):
    words = item.words
    if len(words) < 3 or words[0].kind not in ("quoted", "word") or words[1].text != "=" or item.body is not None:
        protocol.error(item, "expected '\"name\" = value;'")
    value = "".join(word.text for word in words[2:])
    if len(value) != length:
        protocol.error(item, f"{words[0].name} has {len(value)} characters, {length} expected")
    if not set(value) <= allowed:
        protocol.error(item, f"{words[0].name} holds characters other than {''.join(sorted(allowed))}")
    return value


def call_parameters(protocol, statement):
    parameters = {}
    for item in statement.body or []:
        name = item.words[0].name
        if name in parameters:
            protocol.error(item, f"parameter {name} given twice")
        parameters[name] = item
    return parameters


def read_patterns(protocol, shifts):
    loads = []
    setup_called = False
    count = len(protocol.chains)
    names_in = [f"scan_in[{index}]" for index in range(count)]
    names_out = [f"scan_out[{index}]" for index in range(count)]
    for statement in protocol.pattern_statements:
        words = statement.words
        label = None
        if len(words) > 2 and words[1].text == ":":
            label = words[0].name
            words = words[2:]
        keyword = words[0].text
        if keyword == "W" and label is None:
            if len(words) != 2 or words[1].name != protocol.table_name or statement.body is not None:
                protocol.error(statement, f"waveform table is not {protocol.table_name}")
        elif keyword == "Macro":
            if len(words) != 2 or words[1].name != "test_setup" or statement.body is not None:
                protocol.error(statement, "expected 'Macro \"test_setup\";'")
            if loads or setup_called:
                protocol.error(statement, "test_setup is called once, before the first load")
            setup_called = True
        elif keyword == "Call" and len(words) == 2 and words[1].name == "load_unload":
            if not setup_called:
                protocol.error(statement, "load before test_setup")
            load = Load(label or f"load {len(loads)}", statement)
            parameters = call_parameters(protocol, statement)
            if set(parameters) != set(names_in + names_out):
                protocol.error(statement, f"load_unload needs exactly the {2 * count} parameters "
                                          f"scan_in[i] and scan_out[i]")
            load.scan_in = [read_value(protocol, parameters[name], shifts, {"0", "1"}) for name in names_in]
            load.scan_out = [read_value(protocol, parameters[name], shifts, {"L", "H", "X"}) for name in names_out]
            match = re.fullmatch(r"pattern (\d+)", label or "")
            if match:
                load.pattern = int(match.group(1))
            loads.append(load)
        elif keyword == "Call" and len(words) == 2 and words[1].name in protocol.captures:
            if not loads or loads[-1].pattern is None or loads[-1].capture is not None:
                protocol.error(statement, f"{words[1].name} does not follow the load of a pattern")
            parameters = call_parameters(protocol, statement)
            if set(parameters) != {"_pi", "_po"}:
                protocol.error(statement, "capture needs exactly the parameters _pi and _po")
            pi = read_value(protocol, parameters["_pi"], len(protocol.groups["_pi"]), {"0", "1"})
            po = read_value(protocol, parameters["_po"], len(protocol.groups["_po"]), {"L", "H", "X"})
            loads[-1].capture = (pi, po, statement, protocol.captures[words[1].name])
        else:
            protocol.error(statement, f"statement '{' '.join(texts(statement))}' is not part of the pattern format")

    numbers = [load.pattern for load in loads if load.pattern is not None]
    if numbers != list(range(len(numbers))):
        raise PatternError(f"{protocol.stil.path}: patterns are not numbered from 0 in order")
    if not numbers:
        raise PatternError(f"{protocol.stil.path}: no pattern")
    for load in loads:
        if load.pattern is not None and load.capture is None:
            protocol.error(load.statement, f"pattern {load.pattern} has no capture")
    if loads[-1].pattern is not None:
        protocol.error(loads[-1].statement, "the last capture is never unloaded")
    return loads


# -----------------------------------------------------------------------------
# Selection and flipped copy
# -----------------------------------------------------------------------------
def selected_patterns(selection, count):
    if selection == "all":
        return list(range(count)), f"all {count} patterns"
    match = re.fullmatch(r"every:(\d+)", selection)
    if match and int(match.group(1)) > 0:
        step = int(match.group(1))
        chosen = list(range(0, count, step))
        return chosen, f"patterns 0, {step}, {2 * step} and on ({len(chosen)} of {count})"
    match = re.fullmatch(r"spread:(\d+)", selection)
    if match and int(match.group(1)) > 0:
        wanted = min(int(match.group(1)), count)
        chosen = sorted({round(index * (count - 1) / max(wanted - 1, 1)) for index in range(wanted)})
        return chosen, f"{len(chosen)} patterns spread evenly over 0 to {count - 1} ({len(chosen)} of {count})"
    if re.fullmatch(r"\d+(-\d+)?(,\d+(-\d+)?)*", selection):
        chosen = set()
        for part in selection.split(","):
            first, _, last = part.partition("-")
            chosen.update(range(int(first), int(last or first) + 1))
        if max(chosen) >= count:
            fail(f"--select names pattern {max(chosen)}, the file has {count}")
        return sorted(chosen), f"patterns {selection} ({len(chosen)} of {count})"
    fail(f"cannot read --select {selection}: use all, every:K, spread:N or a list such as 0,7,10-19")


def flip_target(spec, protocol, loads):
    match = re.fullmatch(r"(\d+):chain(\d+):(\d+)", spec) or re.fullmatch(r"(\d+):(.+)", spec)
    if not match:
        fail("--flip takes PATTERN:chainN:INDEX or PATTERN:PORT")
    pattern = int(match.group(1))
    position = {load.pattern: index for index, load in enumerate(loads) if load.pattern is not None}
    if pattern not in position:
        fail(f"--flip names pattern {pattern}, which the file lacks")
    if match.re.groups == 3:
        chain, index = int(match.group(2)), int(match.group(3))
        if chain >= len(protocol.chains):
            fail(f"--flip names chain {chain}")
        unload = loads[position[pattern] + 1]
        parameter = call_parameters(protocol, unload.statement)[f"scan_out[{chain}]"]
        where = f"chain {chain}"
    else:
        port = match.group(2)
        if port not in protocol.groups["_po"]:
            fail(f"--flip names {port}, which is no _po bit")
        index = protocol.groups["_po"].index(port)
        parameter = call_parameters(protocol, loads[position[pattern]].capture[2])["_po"]
        where = f"port {port}"
    return pattern, where, index, parameter


def write_flipped_copy(stil, parameter, index, path):
    remaining = index
    for word in parameter.words[2:]:
        if remaining < len(word.text):
            offset = word.offset + remaining
            break
        remaining -= len(word.text)
    else:
        raise PatternError(f"bit {index} lies beyond the parameter")
    character = stil.text[offset]
    if character not in "LH":
        fail(f"the expected bit there is {character}; a flip needs L or H")
    flipped = "H" if character == "L" else "L"
    with open(path, "w") as copy:
        copy.write(stil.text[:offset] + flipped + stil.text[offset + 1:])
    return character, flipped


# -----------------------------------------------------------------------------
# Bench files
# -----------------------------------------------------------------------------
def read_ports(netlist):
    ports = {}
    with open(netlist) as netlist_file:
        header = []
        for line in netlist_file:
            header.append(line)
            if re.match(r"\s*(wire|\w+_ASAP7_75t_\w+|fakeram\w*)\s", line):
                break
    text = "".join(header)
    if not re.search(r"\bmodule\s+fae\b", text):
        fail(f"{netlist} does not start with module fae")
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_ports(protocol, netlist):
    ports = read_ports(netlist)
    wanted = {name: "input" if direction == "In" else "output" for name, direction in protocol.directions.items()}
    if ports != wanted:
        differ = sorted(set(ports.items()) ^ set(wanted.items()))[:4]
        fail(f"the STIL signals and the ports of {netlist} differ: {differ}")


def sv_name(name):
    if not re.fullmatch(r"\w+(\[\d+\])?", name):
        fail(f"cannot map port {name}")
    return name


def sv_strings(names):
    return ", ".join(f'"{name}"' for name in names)


def write_bench_headers(protocol, shifts, lanes, out):
    pi = protocol.groups["_pi"]
    po = protocol.groups["_po"]
    scan_in = ", ".join(str(pi.index(name)) for name in protocol.groups["_si"])
    with open(os.path.join(out, "fae_pattern_sizes.svh"), "w") as sizes:
        sizes.write(f"localparam int    LANES    = {lanes};\n")
        sizes.write(f"localparam int    CHAINS   = {len(protocol.chains)};\n")
        sizes.write(f"localparam int    SHIFTS   = {shifts};\n")
        sizes.write(f"localparam int    PI_COUNT = {len(pi)};\n")
        sizes.write(f"localparam int    PO_COUNT = {len(po)};\n")
        sizes.write(f"localparam int    SI_INDEX [CHAINS] = '{{{scan_in}}};\n")
        sizes.write(f"localparam string PO_NAME [PO_COUNT] = '{{{sv_strings(po)}}};\n")
    with open(os.path.join(out, "fae_pattern_ports.svh"), "w") as ports:
        for index, name in enumerate(pi):
            ports.write(f"assign {sv_name(name)} = pi[{index}];\n")
        for index, name in enumerate(po):
            ports.write(f"assign po[{index}] = {sv_name(name)};\n")


def write_stimulus(protocol, loads, chosen, shifts, path):
    picked = [index for index, load in enumerate(loads) if load.pattern is None or load.pattern in chosen]
    masked = 0
    with open(path, "w") as stimulus:
        stimulus.write(f"pattern_stimulus {len(protocol.chains)} {shifts} "
                       f"{len(protocol.groups['_pi'])} {len(protocol.groups['_po'])}\n")
        for pi in protocol.setup:
            stimulus.write(f"vector 1 1 0 {pi}\n")
        previous = None
        for index in picked:
            load = loads[index]
            if previous is None:
                owner = "power_up"
                expected = load.scan_out if index == 0 else ["X" * shifts] * len(protocol.chains)
            else:
                before = loads[previous]
                owner = f"pattern_{before.pattern}" if before.pattern is not None else before.label.replace(" ", "_")
                expected = list(loads[previous + 1].scan_out)
                # Past a chain's length, scan_out shows the next load, which
                # a subset run replaces, so those bits are not compared there.
                if previous + 1 != index:
                    for chain, length in enumerate(protocol.chains):
                        tail = expected[chain][length:]
                        masked += len(tail) - tail.count("X")
                        expected[chain] = expected[chain][:length] + "X" * (shifts - length)
            stimulus.write(f"load {owner}\n")
            stimulus.write("\n".join(load.scan_in) + "\n")
            stimulus.write("\n".join(expected) + "\n")
            if load.capture:
                stimulus.write(f"capture {load.pattern} {load.capture[3]}\n{load.capture[0]}\n{load.capture[1]}\n")
            previous = index
        stimulus.write("end\n")
    return masked


def write_macro_stubs(path):
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for macro in MACROS:
            source = os.path.join(ROOT, "model/sram", f"{macro}.sv")
            with open(source) as model:
                header = re.search(rf"\bmodule\s+{macro}\s*\((.*?)\);", model.read(), re.S)
            if not header:
                fail(f"no port list in {source}")
            ports = [port.strip() for port in header.group(1).split(",")]
            outputs = [port.split()[-1] for port in ports if port.startswith("output")]
            if not outputs:
                fail(f"{source} has no output")
            out.write(f"module {macro} (\n  " + ",\n  ".join(ports) + "\n);\n")
            for name in outputs:
                out.write(f"  assign {name} = 'x;\n")
            out.write("endmodule\n\n")


def write_fault(netlist, spec, path):
    match = re.fullmatch(r"(.+)=([01])", spec)
    if not match:
        fail("--force takes NET=0 or NET=1")
    net, value = match.group(1).strip().lstrip("\\"), match.group(2)
    with open(netlist) as netlist_file:
        text = netlist_file.read()
    simple = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", net)
    if simple:
        reference = net
        width = r"\[\d+:\d+\]" if simple.group(2) else ""
        declared = re.search(rf"^\s*(wire|input|output)\s+{width}\s*{simple.group(1)}\s*;", text, re.M)
    else:
        reference = f"\\{net} "
        declared = re.search(rf"^\s*wire\s+\\{re.escape(net)}\s*;", text, re.M)
    if not declared:
        fail(f"net {net} is not declared in {netlist}")
    with open(path, "w") as fault:
        fault.write("`timescale 1ns/1ps\n")
        fault.write("module fae_pattern_fault;\n")
        fault.write("  fae_pattern_tb u_bench ();\n")
        fault.write(f"  initial force u_bench.u_fae.{reference} = 1'b{value};\n")
        fault.write("endmodule\n")
    return net, value


# The net of the scan-enable tree with the most SE pins of scan flops, among
# the nets that carry scan_en without inversion
def scan_enable_net(netlist_path):
    netlist = atpg_model.Netlist(netlist_path)
    loads, outputs = {}, {}
    for cell, name, pins in netlist.instances:
        outputs[name] = pins.get("Y", [None])[0]
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((cell, name, pin))
    tree, stack = {}, [("scan_en", 0)]
    while stack:
        net, inversions = stack.pop()
        if net in tree:
            continue
        tree[net] = inversions
        for cell, name, pin in loads.get(net, []):
            base = atpg_model.base_name(cell)
            if pin == "A" and re.fullmatch(r"BUF|HB\d|INV", base) and outputs[name]:
                stack.append((outputs[name], inversions + (base == "INV")))
    candidates = []
    for net, inversions in tree.items():
        enables = sum(1 for cell, _, pin in loads.get(net, []) if pin == "SE" and cell.startswith("SDF"))
        if net != "scan_en" and inversions % 2 == 0 and enables:
            candidates.append((-enables, net))
    if not candidates:
        fail(f"no net of the scan-enable tree reaches an SE pin in {netlist_path}")
    enables, net = min(candidates)
    return net, -enables, len(tree) - 1


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
MISMATCH = re.compile(r"mismatch: (\S+) (chain \d+|port \S+) bit (\d+) expected ([LH]) seen (\S+)")
SUMMARY = re.compile(r"pattern_sim: (\d+) patterns, ([\d,]+) bits compared, ([\d,]+) mismatches")


def main():
    parser = argparse.ArgumentParser(description="Apply a STIL pattern file to the netlist and compare every bit.")
    parser.add_argument("--stil", required=True, help="pattern file")
    parser.add_argument("--netlist", default="build/fae/final/fae.v")
    parser.add_argument("--out", default="build/fae/pattern_sim", help="work folder")
    parser.add_argument("--select", default="all", help="all, every:K, spread:N or a list such as 0,7,10-19")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, help="lane count of the build, held against the netlist's")
    parser.add_argument("--max-print", type=int, default=100, help="mismatch lines printed by the bench")
    parser.add_argument("--force", metavar="NET=V", help="stuck-at fault: the net is forced to V, mismatches expected")
    parser.add_argument("--force-scan-enable", action="store_true",
                        help="stuck-at 1 on the scan-enable tree net with the most SE pins, mismatches expected")
    parser.add_argument("--flip", metavar="SPEC",
                        help="one expected bit flipped in a copy of the STIL, exactly that mismatch expected: "
                             "PATTERN:chainN:INDEX for the unload of a pattern's capture, PATTERN:PORT for its _po")
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools/scan_sim.sh"),
                        help="command that takes a file list, a top and a seed")
    args = parser.parse_args()
    if sum(map(bool, (args.force, args.flip, args.force_scan_enable))) > 1:
        fail("--force, --force-scan-enable and --flip are separate demonstrations")
    for path in (args.stil, args.netlist, args.simulator, BENCH):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(args.out, exist_ok=True)
    global SUMMARY_PATH
    SUMMARY_PATH = os.path.join(args.out, "summary.txt")
    report(f"pattern_sim: {' '.join(sys.argv[1:])}")
    start = time.time()

    # Pattern file
    try:
        stil = StilText(args.stil)
        protocol = Protocol(stil)
        shifts = max(protocol.chains)
        loads = read_patterns(protocol, shifts)
        count = sum(load.pattern is not None for load in loads)
        chosen, description = selected_patterns(args.select, count)
        flip = None
        if args.flip:
            pattern, where, index, parameter = flip_target(args.flip, protocol, loads)
            if pattern not in chosen:
                chosen = sorted(set(chosen) | {pattern})
                description += f", with pattern {pattern} added"
            copy = os.path.join(args.out, os.path.basename(args.stil).replace(".stil", "") + "_flipped.stil")
            old, new = write_flipped_copy(stil, parameter, index, copy)
            flip = (f"pattern_{pattern}", where, index)
            report(f"pattern_sim: pattern {pattern} {where} bit {index} flipped from {old} to {new} in {copy}")
            stil = StilText(copy)
            protocol = Protocol(stil)
            loads = read_patterns(protocol, shifts)
    except PatternError as error:
        fail(str(error))
    check_ports(protocol, args.netlist)
    lanes = scan_shift_sim.netlist_lanes(args.netlist)
    if args.lanes is not None and args.lanes != lanes:
        fail(f"{args.netlist} has {lanes} lanes, the build {args.lanes}")
    parse_time = time.time() - start

    # Bench inputs
    write_bench_headers(protocol, shifts, lanes, args.out)
    stimulus = os.path.join(args.out, "stimulus.txt")
    masked = write_stimulus(protocol, loads, set(chosen), shifts, stimulus)
    cells = scan_shift_sim.write_cell_models(args.netlist, os.path.join(args.out, "cells.v"))
    write_macro_stubs(os.path.join(args.out, "macro_stubs.v"))
    files = [os.path.join(args.out, "cells.v"), os.path.join(args.out, "macro_stubs.v"),
             os.path.abspath(args.netlist), BENCH]
    top = "fae_pattern_tb"
    if args.force_scan_enable:
        net, enables, tree = scan_enable_net(args.netlist)
        report(f"pattern_sim: scan-enable tree of {tree} nets; {net} drives the SE pins of {enables} scan flops")
        args.force = f"{net}=1"
    if args.force:
        net, value = write_fault(args.netlist, args.force, os.path.join(args.out, "fae_pattern_fault.sv"))
        files.append(os.path.join(args.out, "fae_pattern_fault.sv"))
        top = "fae_pattern_fault"
        report(f"pattern_sim: net {net} stuck at {value}")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write(f"+incdir+{os.path.abspath(args.out)}\n")
        listing.write(f"+stimulus={os.path.abspath(stimulus)}\n+max_print={args.max_print}\n")
        listing.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    report(f"pattern_sim: {stil.path}, {count} patterns, {len(protocol.chains)} chains of "
           f"{min(protocol.chains)} to {shifts} flops, read in {parse_time:.0f} s")
    report(f"pattern_sim: {args.netlist}, {cells} cell types, macros as black boxes with unknown outputs")
    report(f"pattern_sim: selection {description}")
    if masked:
        report(f"pattern_sim: {grouped(masked)} unload bits past a chain's end left uncompared, "
               f"because they show the following load")

    # Simulation
    start = time.time()
    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        run = subprocess.run([args.simulator, file_list, top, str(args.seed)],
                             stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    mismatches = [MISMATCH.search(line) for line in lines]
    mismatches = [match for match in mismatches if match]
    for match in mismatches[:20]:
        report(match.group(0))
    summary = [SUMMARY.search(line) for line in lines]
    summary = [match for match in summary if match]
    if not summary:
        for line in lines[-10:]:
            report(line)
        fail(f"no summary from the bench (exit {run.returncode}), log in {log_path}")
    patterns = int(summary[-1].group(1))
    compared = int(summary[-1].group(2).replace(",", ""))
    wrong = int(summary[-1].group(3).replace(",", ""))
    report(summary[-1].group(0))
    report(f"pattern_sim: {elapsed:.0f} s of simulation, {elapsed / max(patterns, 1):.2f} s a pattern, "
           f"log in {log_path}")

    # Verdict
    if patterns != len(chosen):
        fail(f"the bench applied {patterns} of {len(chosen)} patterns (exit {run.returncode})")
    if args.force:
        if wrong == 0 or compared == 0:
            fail(f"the stuck-at fault on {net} gave no mismatch")
        report(f"pattern_sim: the stuck-at fault on {net} was detected by {grouped(wrong)} mismatches")
        write_summary()
        return
    if flip:
        seen = [(match.group(1), match.group(2), int(match.group(3))) for match in mismatches]
        if wrong != 1 or seen != [flip]:
            fail(f"the flipped bit gave {wrong} mismatches, exactly one at {' '.join(map(str, flip))} expected")
        report("pattern_sim: the flipped bit was reported as the only mismatch")
        write_summary()
        return
    if run.returncode != 0 or wrong != 0 or compared == 0:
        fail(f"simulation failed (exit {run.returncode}, {grouped(compared)} bits compared, "
             f"{grouped(wrong)} mismatches)")
    write_summary()


if __name__ == "__main__":
    main()
