#!/usr/bin/env python3
# =============================================================================
# check_flow.py: routed flow results against the pending list
# =============================================================================
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--stage", default="route")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--placed", metavar="LEVEL",
                    help="a level placed but not yet routed: setup at placement and the trial global routing")
arguments = parser.parse_args()

reports = pathlib.Path(arguments.build) / "reports"
stage = arguments.stage

# Pending rows of the project's own keys
listed = set()
pending = pathlib.Path(arguments.pending)
if pending.exists():
    for line in pending.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            listed.add(words[0])

failures = 0


def judge(key, figure, bad, text):
    global failures
    if not bad:
        print(f"PASS  {key:24} {text}")
    elif key in listed:
        print(f"OPEN  {key:24} {text} (listed in {pending})")
    else:
        print(f"FAIL  {key:24} {text}")
        failures += 1


# Slack from the flow's own report
wns_file = reports / f"{stage}.wns.rpt"
figures = {}
if wns_file.exists():
    for line in wns_file.read_text().splitlines():
        match = re.fullmatch(r"(worst slack max|tns max|worst slack min)\s+(-?[0-9.]+)", line.strip())
        if match:
            figures[match[1]] = float(match[2])
for name in ("worst slack max", "tns max", "worst slack min"):
    if name not in figures:
        print(f"FAIL  flow_slack               '{name}' missing from {wns_file}")
        failures += 1
if len(figures) == 3:
    judge("flow_setup_slack", figures["worst slack max"], figures["worst slack max"] < 0,
          f"setup WNS {figures['worst slack max']} ps, TNS {figures['tns max']} ps")
    if arguments.placed:
        print(f"NOTE  flow_hold_slack          hold WNS {figures['worst slack min']} ps, not judged: "
              "hold is repaired after the clock tree")
    else:
        judge("flow_hold_slack", figures["worst slack min"], figures["worst slack min"] < 0,
              f"hold WNS {figures['worst slack min']} ps")

# A placed level: congested gcell edges of the trial global routing, and no
# router yet
if arguments.placed:
    congestion = reports / "groute.congestion.rpt"
    if not congestion.exists():
        print(f"FAIL  global_route_overflow    {congestion} missing")
        failures += 1
    else:
        count = sum(1 for line in congestion.read_text().splitlines() if line.startswith("violation type:"))
        judge(f"{arguments.placed}-global-route-overflow", count, count > 0,
              f"{count} congested gcell edges in the trial global routing")
    print("NOTE  flow_router_drc          not judged: the level has no detailed routing yet")
    sys.exit(1 if failures else 0)

# Router violations
drc_file = reports / f"{stage}.drc.rpt"
if not drc_file.exists():
    print(f"FAIL  flow_router_drc          {drc_file} missing")
    failures += 1
else:
    count = sum(1 for line in drc_file.read_text().splitlines() if line.startswith("violation type:"))
    judge("flow_router_drc", count, count > 0, f"{count} router violations")

sys.exit(1 if failures else 0)
