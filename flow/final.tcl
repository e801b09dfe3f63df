# =============================================================================
# final.tcl: fae placement and supply checks, final views
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
fae_open route

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# The netlist leaves out fill, decap and taps, which have no function
write_verilog -remove_cells [get_lib_cells {*/FILLER* */DECAP* */TAPCELL*}] $fae_build/final/$::env(TOP).v
fae_save
