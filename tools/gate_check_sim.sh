#!/usr/bin/env bash
# =============================================================================
# gate_check_sim.sh: RTL simulation with poppy, gate checkers bound in
# =============================================================================
set -euo pipefail

file_list=$1
top=$2
seed=$3
threads=$4
shift 4

# Kit cells in the RTL (clock gates, reset bypass) switch at zero delay
# without timing checks.
#
# Messages leave in the neutral form that scripts/gate_check.py reads:
# "simulator SEVERITY: TEXT" for poppy's runtime, compile and command-line
# messages, and "simulator scope: SCOPE at TIME" for the line that follows a
# runtime message.
poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify \
    --timescale 1ns/1ps --threads "$threads" "$@" 2>&1 \
    | sed -E \
        -e 's/^(ERROR|WARNING|INFO|FATAL): /simulator \L\1\E: /' \
        -e 's/^ +Time: ([0-9]+) +Scope: (.*)$/simulator scope: \2 at \1/' \
        -e 's/^([^ :]+:[0-9]+): (error|warning): /simulator \2: \1: /' \
        -e 's/^poppy: (error|warning): /simulator \1: /'
