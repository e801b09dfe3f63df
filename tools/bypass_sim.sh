#!/usr/bin/env bash
# =============================================================================
# bypass_sim.sh: simulator command of the SRAM wrapper bypass testbench
# =============================================================================
set -euo pipefail

file_list=$1
top=$2
seed=$3
shift 3

# Four states, so that a wrapper output left unknown fails its compare
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" +seed="$seed" \
    --timescale 1ns/1ps --threads 1 "$@"
