# =============================================================================
# route.tcl: fae global and detailed routing on M2 to M7
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
fae_open cts

set_routing_layers -signal $fae(signal_layers) -clock $fae(clock_layers)
set_wire_rc -clock -layer $fae(clock_wire_layer)
set_dont_use $::env(FAE_DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# -----------------------------------------------------------------------------
# Global routing and repair
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $fae(signal_layers) $fae(route_adjustment)
global_route -congestion_report_file $fae_build/reports/route.congestion.rpt

# Modes only once the routes are estimated: the SDC picks its reference
# register from the arrivals at read time (see cts.tcl)
estimate_parasitics -global_routing
fae_read_modes
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $fae(setup_margin)
repair_timing -hold -hold_margin $fae(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $fae_build/reports/route.congestion_repair.rpt

estimate_parasitics -global_routing
fae_report_timing

# -----------------------------------------------------------------------------
# Fill and detailed routing
# -----------------------------------------------------------------------------
# Decap and filler go in ahead of the router, because decap cells placed
# after routing can break spacing to the wires.
filler_placement $fae(fill_cells)
global_connect

detailed_route -output_drc $fae_build/reports/route.drc.rpt

check_antennas -report_file $fae_build/reports/route.antenna.rpt
fae_save
