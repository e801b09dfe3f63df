#!/usr/bin/env bash
# =============================================================================
# unit_test.sh: one unit testbench on one RTL copy, judged from its log
# =============================================================================
set -uo pipefail

usage="usage: unit_test.sh pass|kill RTL_DIR UNIT OUT_DIR SECONDS SEED [DEFINE...]"
if [ $# -lt 6 ]; then
    echo "$usage"
    exit 2
fi

want=$1
rtl=$2
unit=$3
out=$4
seconds=$5
seed=$6
shift 6

case $want in
    pass|kill) ;;
    *) echo "$usage"; exit 2 ;;
esac

# Wrapper and macro model of each unit, and the folder of its testbench.
# fae_pkg_sums is the package's saturating sums, with no module of its own.
module=$unit
case $unit in
    fae_error_hist)   wrapper=fae_sram_256x32;  macro=fakeram7_256x32;  tests=tests/units ;;
    fae_fail_log)     wrapper=fae_sram_256x64;  macro=fakeram_256x64;   tests=tests/units ;;
    fae_column_tally) wrapper=fae_sram_2048x39; macro=fakeram7_2048x39; tests=tests/next ;;
    fae_mbist)        wrapper=;                 macro=;                 tests=tests/next ;;
    fae_pkg_sums)     wrapper=;                 macro=;                 tests=tests/next; module= ;;
    *) echo "unit_test: no testbench for $unit"; exit 2 ;;
esac

bench=${unit}_tb
label="$unit on $rtl"
mkdir -p "$out"
log=$out/$bench.log
list=$out/files.f

# File list, every file present
files=("$rtl/fae_pkg.sv")
for define in "$@"; do
    if [ "$define" = UNIT_CLOCK_GATE ]; then
        files+=(tests/units/fae_unit_icg.sv "$rtl/fae_clock_gate.sv")
    fi
done
if [ -n "$macro" ]; then
    files+=(model/sram/fae_sram_fault_pkg.sv model/sram/fae_sram_model.sv "model/sram/$macro.sv" "$rtl/$wrapper.sv")
fi
if [ -n "$module" ]; then
    files+=("$rtl/$module.sv")
fi
files+=("$tests/$bench.sv")

: > "$list"
for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "unit_test: $label: FAIL, missing file $file"
        exit 1
    fi
    echo "$file" >> "$list"
done

# Run under a time limit
start=$(date +%s.%N)
timeout "$seconds" tools/unit_sim.sh "$list" "$bench" "$seed" "$@" > "$log" 2>&1
status=$?
elapsed=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" "$start" "$(date +%s.%N)")

if [ $status -eq 124 ]; then
    echo "unit_test: $label: FAIL, time-out after $seconds s (log $log)"
    exit 1
fi

# Summary and verdict lines
summary=$(grep -E "^$bench: .*[0-9]+ mismatches" "$log" | tail -n 1)
mismatches=$(echo "$summary" | sed -n 's/.* \([0-9][0-9]*\) mismatches.*/\1/p')
last=$(tail -n 1 "$log")
grep -h "MISMATCH" "$log" | head -n 5

if [ -z "$summary" ] || [ -z "$mismatches" ]; then
    echo "unit_test: $label: FAIL, no summary line (exit $status, last line '$last', log $log)"
    exit 1
fi

if [ "$want" = pass ]; then
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$mismatches" -eq 0 ]; then
        echo "unit_test: $label: pass in $elapsed s ($summary)"
        exit 0
    fi
    echo "unit_test: $label: FAIL in $elapsed s (exit $status, last line '$last', $summary)"
    exit 1
fi

# A mutant is killed only by mismatches of a run that went to its end
if [ $status -ne 0 ] && [ "${last%%:*}" = "BENCH FAIL" ] && [ "$mismatches" -gt 0 ]; then
    echo "unit_test: $label: mutant killed in $elapsed s ($summary)"
    exit 0
fi
echo "unit_test: $label: mutant NOT killed in $elapsed s (exit $status, last line '$last', $summary)"
exit 1
