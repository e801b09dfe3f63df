#!/usr/bin/env bash
# =============================================================================
# scan_sim.sh: scan shift simulation of a netlist with poppy
# =============================================================================
set -euo pipefail

file_list=$1
top=$2
seed=$3

# Path delays and timing checks are off, so the cells switch at zero delay.
# A flop behind more clock buffers than its neighbour in the chain still
# takes the bit from before the edge, as a 40-buffer clock path showed.
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" -nospecify \
    --timescale 1ns/1ps --threads 4
