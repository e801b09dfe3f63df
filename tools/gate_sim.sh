#!/usr/bin/env bash
# =============================================================================
# gate_sim.sh: four-state netlist simulation with poppy
# =============================================================================
set -euo pipefail

file_list=$1
top=$2
seed=$3
shift 3

# Path delays and timing checks are off, so the cells switch at zero delay.
# No register is initialised, so the netlist starts from X.
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify \
    --timescale 1ns/1ps --threads 3 "$@"
