# =============================================================================
# groute.tcl: trial global routing of a placed fae layout
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

fae_open place

set_routing_layers -signal $fae(signal_layers) -clock $fae(clock_layers)
set_wire_rc -clock -layer $fae(clock_wire_layer)

# The clock nets are still ideal here, so this judges the signal routes and
# the placement's timing on their wires, ahead of the clock tree
set_global_routing_layer_adjustment $fae(signal_layers) $fae(route_adjustment)
global_route -allow_congestion -congestion_report_file $fae_build/reports/groute.congestion.rpt

estimate_parasitics -global_routing
fae_report_timing
fae_save
