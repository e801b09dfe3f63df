#!/usr/bin/env bash
# =============================================================================
# unit_sim.sh: simulator command of the unit testbenches
# =============================================================================
set -euo pipefail

file_list=$1
top=$2
seed=$3
shift 3

# Four states, so that an unknown read-back fails its compare. Further
# arguments are defines (NAME or NAME=VALUE) and plusargs (+NAME).
options=()
for word in "$@"; do
    case $word in
        +*) options+=("$word") ;;
        *)  options+=("-D" "$word") ;;
    esac
done

exec poppy sim -f "$file_list" --top "$top" --seed "$seed" +seed="$seed" \
    --timescale 1ns/1ps --threads 1 "${options[@]}"
