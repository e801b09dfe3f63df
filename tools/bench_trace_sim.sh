#!/usr/bin/env bash
# =============================================================================
# bench_trace_sim.sh: one bench run with poppy, for the bench comparison
# =============================================================================
set -euo pipefail

file_list=$1
top=$2
seed=$3
threads=$4
shift 4

# Messages leave in the neutral form that scripts/compare_benches.py reads:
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
