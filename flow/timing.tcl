# =============================================================================
# timing.tcl: fae final timing of one mode, extracted
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

# Each mode holds its test controls by case analysis here, as in sign-off,
# where the layout stages leave them free.
set ::fae_flow         0
set ::clock_tree_built 1
set mode $::env(FAE_MODE)

fae_read_libraries
read_db $fae_build/final/$::env(TOP).odb
# Parasitics come first, because the port budgets take their reference
# register from the clock arrivals that the constraints find. The loads that
# the constraints set need the parasitics read once more.
read_spef -corner slow $fae_build/final/$::env(TOP).spef
read_spef -corner fast $fae_build/final/$::env(TOP).spef
read_sdc [file join [file dirname $::env(FAE_SDC)] fae_$mode.sdc]
read_spef -corner slow $fae_build/final/$::env(TOP).spef
read_spef -corner fast $fae_build/final/$::env(TOP).spef

set fae_stage timing.$mode
fae_report_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $fae_build/reports/timing.$mode.electrical.rpt
report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 1 > $fae_build/reports/timing.$mode.setup_misses.rpt
report_checks -path_delay min -corner fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 1 > $fae_build/reports/timing.$mode.hold_misses.rpt
