#!/usr/bin/env python3
# =============================================================================
# path_classes.py: class tables and their match with sign-off
# =============================================================================
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--paths", required=True, help="folder of the session results")
parser.add_argument("--signoff", required=True,
                    help="report.json of the sign-off run, or 'none' for a layout before sign-off")
parser.add_argument("--layout", default="final layout", help="layout named in the tables")
parser.add_argument("--modes", default="func capture mbist shift")
parser.add_argument("--sram-percent", default="20", help="SRAM late derate of the analysis run")
arguments = parser.parse_args()

folder = pathlib.Path(arguments.paths)
modes = arguments.modes.split()
analysis_modes = [mode for mode in modes if mode != "shift"]
TOLERANCE_PS = 1.0

CLASSES = ["loop", "compare", "west", "east", "crossing", "chain", "gate", "bypass", "other"]
TITLES = {
    "loop": "1 macro read and update loop",
    "compare": "2 compare and popcount",
    "west": "3 west input registers",
    "east": "4 east output registers",
    "crossing": "5 crossings under their bound",
    "chain": "6 chain hops and lockups",
    "gate": "7 clock-gate enables",
    "bypass": "8 bypass into read data",
    "other": "9 other",
}
UNITS = {
    "lane.u_fail_log": "fail log",
    "lane.u_column_tally": "column tally",
    "lane.u_retry_hist": "retry histogram",
    "lane.u_error_hist": "error histogram",
    "lane.u_mem_clear": "memory clear",
    "lane": "lane",
    "u_mbist": "MBIST",
    "u_regs": "registers",
    "u_tap": "TAP",
    "u_apb_bridge": "APB bridge",
    "u_record_arbiter": "record arbiter",
    "u_randomizer": "randomizer",
}

failures = []
passes = 0


def judge(ok, text):
    global passes
    if ok:
        passes += 1
        print(f"PASS  {text}")
    else:
        failures.append(text)
        print(f"FAIL  {text}")


# -----------------------------------------------------------------------------
# Session results
# -----------------------------------------------------------------------------
def read_line(session, fields):
    kind = fields[0]
    if kind == "session":
        session["header"] = fields[1:]
    elif kind == "rule_set":
        session["rules"][fields[1]] = int(fields[2])
    elif kind == "path":
        if fields[6] not in ("macro", "cell"):
            raise ValueError
        session["paths"].append((fields[1], fields[2], float(fields[3]), fields[4], fields[5], fields[6]))
    elif kind == "class" and len(fields) == 5:
        session["classes"][(fields[1], fields[2])] = {"count": 0, "empty": fields[4]}
    elif kind == "class" and fields[4] == "worst":
        row = {"count": int(fields[3]), "slack": float(fields[5]), "start": fields[6], "end": fields[7]}
        extra = fields[8:]
        if len(extra) % 2:
            raise ValueError
        row.update(dict(zip(extra[0::2], extra[1::2])))
        session["classes"][(fields[1], fields[2])] = row
    elif kind == "worst":
        session["worst"][fields[1]] = float(fields[2])
    elif kind == "end":
        return True
    else:
        raise ValueError
    return False


def read_session(name):
    path = folder / f"{name}.tsv"
    if not path.exists():
        raise ValueError(f"{path} is missing")
    session = {"classes": {}, "paths": [], "worst": {}, "rules": {}}
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        try:
            ended = read_line(session, line.split("\t")) or ended
        except (IndexError, ValueError):
            raise ValueError(f"{path}:{line_number}: unparsed line")
    if not ended:
        raise ValueError(f"{path} is cut short")
    if session.get("header", [""])[0] != name:
        raise ValueError(f"{path} holds another session")
    return session


def number(row, key):
    return float(row.get(key, 0) or 0)


# What limits the worst path of a class, from its figures
def limit(side, name, row, derate):
    depth = int(row["depth"])
    if depth == 0:
        cells = "no cell"
    else:
        cells = f"{depth} cell{'s' if depth > 1 else ''} {number(row, 'cell_ps'):.0f} ps"
    # Positive skew is a capture clock later than the launch clock
    skew = number(row, "capture_latency_ps") - number(row, "clock_arrival_ps")
    wire = f"{number(row, 'wire_um'):.0f} um"
    crossing = int(row.get("wire_columns", 0)) > 0
    inside = number(row, "arrival_ps") - number(row, "start_arrival_ps")
    launch = number(row, "start_arrival_ps") - number(row, "clock_arrival_ps")
    if side == "max":
        if row.get("start_macro") == "1":
            return f"macro clock to output {launch:.0f} ps ({derate}% derate)"
        if row.get("path_delay") == "1":
            bound = number(row, "required_ps") + number(row, "margin_ps")
            return f"bound {bound:.0f} ps without clock latency, {cells}"
        if row.get("start_kind") == "port":
            return f"input budget, {inside:.0f} ps pin to register, {wire} wire"
        if row.get("end_kind") == "port":
            return f"output budget {number(row, 'margin_ps'):.0f} ps, {wire} wire to the pin"
        if name == "gate" and skew <= -20:
            return f"gate clock {-skew:.0f} ps ahead of the enable register"
        terms = [cells]
        if int(row["adders"]) >= 4:
            terms.append(f"{row['adders']} adder cells {number(row, 'adder_ps'):.0f} ps")
        if crossing and number(row, "wire_ps") >= 10:
            terms.append(f"{wire} wire across a macro column")
        if skew <= -20:
            terms.append(f"capture clock {-skew:.0f} ps early")
        return ", ".join(terms)
    if row.get("start_kind") == "port":
        return f"input budget 0 ps min, {wire} wire to the register"
    if row.get("end_kind") == "port":
        return f"output budget 0 ps min, {cells}"
    if skew >= 10:
        return f"capture clock {skew:.0f} ps late, {cells}"
    return f"{cells}, clock to output {launch:.0f} ps"


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def short(name):
    name = name.replace(".u_lane.", ".").replace("g_lane[", "lane[")
    return name.split("$_")[0]


def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{value:<{width}}" for value, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{value:<{width}}" for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def class_rows(session, side, derate):
    rows = []
    for name in CLASSES:
        row = session["classes"].get((side, name))
        if row is None or "slack" not in row:
            rows.append([TITLES[name], "none", "", "", "", "no path in this mode"])
            continue
        title = TITLES[name]
        if name == "other":
            title += f" ({UNITS.get(row.get('group', ''), row.get('group', ''))})"
        rows.append([title, f"{row['slack']:+.1f}", row["depth"], short(row["start"]), short(row["end"]),
                     limit(side, name, row, derate)])
    return rows


out = [
    ".. generated by path_classes.py from the results of path_classes.tcl",
    "",
]
sessions = {}
try:
    report = None if arguments.signoff == "none" else json.loads(pathlib.Path(arguments.signoff).read_text())["figures"]
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL  sign-off figures unreadable: {error}")
    print("path_classes: 0 passed, 1 failed")
    sys.exit(1)

for mode in modes:
    for corner, sides in (("SS", ("max", "min")), ("FF", ("min",))):
        name = f"{mode}.{corner}"
        try:
            session = read_session(name)
        except ValueError as error:
            judge(False, f"{name}: {error}")
            continue
        sessions[name] = session
        for side in sides:
            check = "setup" if side == "max" else "hold"
            key = f"{check}_slack_{mode}_{corner}_ns"
            if side not in session["worst"]:
                judge(False, f"{name} {check}: no result")
                continue
            classes = [row["slack"] for (row_side, _), row in session["classes"].items()
                       if row_side == side and "slack" in row]
            worst = min(classes) if classes else float("inf")
            if report is None:
                print(f"NOTE  {name} {check}: worst class {worst:+.2f} ps, not compared: no sign-off run")
            elif key not in report:
                judge(False, f"{name} {check}: sign-off gives no {key}")
            else:
                signoff = report[key] * 1000.0
                judge(abs(worst - signoff) <= TOLERANCE_PS,
                      f"{name} {check}: worst class {worst:+.2f} ps, sign-off {signoff:+.2f} ps")
            empty = [class_name for (row_side, class_name), row in session["classes"].items()
                     if row_side == side and row.get("empty") == "empty"]
            judge(not empty, f"{name} {check}: every class rule matches"
                  + (f" except {', '.join(empty)}" if empty else ""))
            allowed = [class_name for (row_side, class_name), row in session["classes"].items()
                       if row_side == side and row.get("empty") == "empty_allowed"]
            if allowed:
                print(f"NOTE  {name} {check}: {', '.join(allowed)} empty, as allowed in this mode")

            title = f"{mode}, {check} at {corner}"
            out += [title, "-" * len(title), "",
                    f"The worst {check} path of each class in {mode} mode at {corner}, {arguments.layout}, "
                    "is listed below.", ""]
            out += table(["Class", "Slack (ps)", "Depth", "Start", "End", "Limit"],
                         class_rows(session, side, 10))
            out.append("")

# -----------------------------------------------------------------------------
# Macro input pins
# -----------------------------------------------------------------------------
# The worst setup and hold of the paths that end on an SRAM's data, address
# or enable pin, whose hold margin bounds any skew given to the macro clocks
def macro_pin(path):
    return "u_macro/" in path[4] and not path[4].endswith("/clk")


pin_rows = []
for name, session in sessions.items():
    mode, corner = name.split(".")
    for side, check in (("max", "setup"), ("min", "hold")):
        if side == "max" and corner != "SS":
            continue
        chosen = [path for path in session["paths"] if path[0] == side and macro_pin(path)]
        if not chosen:
            judge(False, f"{name} {check}: no path ends on a macro input pin")
            continue
        worst = min(chosen, key=lambda path: path[2])
        pin_rows.append([mode, corner, check, str(len(chosen)), f"{worst[2]:+.1f}", short(worst[4])])
if pin_rows:
    title = "Macro input pins"
    out += [title, "-" * len(title), "",
            f"The worst setup and hold slack of the paths that end on the SRAM input pins, {arguments.layout}, "
            "is listed below by mode and corner.", ""]
    out += table(["Mode", "Corner", "Check", "Pins", "Worst (ps)", "Pin"], pin_rows)
    out.append("")

# -----------------------------------------------------------------------------
# SRAM derate estimate
# -----------------------------------------------------------------------------
percent = arguments.sram_percent
estimate = []
for mode in analysis_modes:
    name = f"{mode}.SS.sram{percent}"
    try:
        session = read_session(name)
    except ValueError as error:
        judge(False, f"{name}: {error}")
        continue
    base = sessions.get(f"{mode}.SS")
    if base is None:
        judge(False, f"{name}: no session at 10% to compare with")
        continue
    judge("max" in session["worst"] and session["header"][3] == percent,
          f"{name}: setup timed with the SRAM late derate at {percent}%")

    # Macro reads first, since only the macros' own delay changes
    rows = []
    for label, select in (("macro reads", lambda path: path[5] == "macro"),) + tuple(
            (TITLES[class_name], lambda path, class_name=class_name: path[1] == class_name)
            for class_name in CLASSES):
        slacks = {}
        for key, source in (("before", base), ("after", session)):
            chosen = [path[2] for path in source["paths"] if path[0] == "max" and select(path)]
            slacks[key] = min(chosen) if chosen else None
        if slacks["before"] is None or slacks["after"] is None:
            continue
        failing = sum(1 for path in session["paths"] if path[0] == "max" and select(path) and path[2] < 0)
        rows.append([mode, label, f"{slacks['before']:+.1f}", f"{slacks['after']:+.1f}",
                     f"{slacks['after'] - slacks['before']:+.1f}", str(failing)])
    estimate += rows

if estimate:
    title = f"SRAM late derate at {percent}%"
    out += [title, "-" * len(title), "",
            f"Setup at SS with the SRAM late cell-delay derate raised from 10% to {percent}% is listed below, "
            f"{arguments.layout}. The first row of each mode holds every path launched by a macro. "
            "These figures rest on typical-only macro views and are estimates.", ""]
    out += table(["Mode", "Paths", "10% (ps)", f"{percent}% (ps)", "Change", "Failing"], estimate)
    out.append("")
    classes = [row for row in estimate if row[1] != "macro reads"]
    first = min(classes, key=lambda row: float(row[3]))
    if float(first[3]) < 0:
        print(f"NOTE  SRAM {percent}%: {first[1]} fails first, in {first[0]}, at {first[3]} ps "
              f"with {first[5]} failing endpoints")
    else:
        print(f"NOTE  SRAM {percent}%: no class fails, closest {first[1]} in {first[0]} at {first[3]} ps")

(folder / "path_classes.rst").write_text("\n".join(out) + "\n")
print(f"path_classes: {passes} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
