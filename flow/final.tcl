# =============================================================================
# final.tcl: fae placement and supply checks, final views
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
fae_open eco

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Netlist without fill, decap and taps
# -----------------------------------------------------------------------------
# These cells have no timing view, so get_lib_cells finds none of them and
# write_verilog would keep them all. They are named by master instead.
set physical_masters {}
set physical_cells   0
foreach inst [[fae_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical_masters $master
        incr physical_cells
    }
}
set physical_masters [lsort -unique $physical_masters]

set netlist $fae_build/final/$::env(TOP).v
write_verilog -remove_cells $physical_masters $netlist

set left 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(FILLER|DECAP|TAPCELL)\w*\s} $line]} {
        incr left
    }
}
close $channel
if {$left} {
    error "fae: $left fill, decap or tap cells left in $netlist"
}
puts "fae: final netlist without its $physical_cells fill, decap and tap cells"

fae_save

# -----------------------------------------------------------------------------
# Parasitics and final timing
# -----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the save. The kit has
# one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $fae_build/final/$::env(TOP).spef
read_spef -corner slow $fae_build/final/$::env(TOP).spef
read_spef -corner fast $fae_build/final/$::env(TOP).spef
fae_report_timing
