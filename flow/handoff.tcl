# =============================================================================
# handoff.tcl: abstract, timing model and parasitics of one corner
# =============================================================================
set build   $::env(FAE_BUILD)
set top     $::env(TOP)
set corner  $::env(FAE_CORNER)
set handoff $::env(FAE_HANDOFF)
set models  $::env(FAE_MODEL_DIR)
file mkdir $handoff $models $build/reports

# -----------------------------------------------------------------------------
# Libraries of this corner only
# -----------------------------------------------------------------------------
# With several corners loaded, every view would get the slow corner's clock
# to output, which hides hold misses at the next level up.
read_lef $::env(FAE_TECH_LEF)
foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(FAE_CORNER_LIBS) $::env(FAE_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $build/final/$top.odb

# The view's SDC has no driving cell on the clock ports, since the timing
# model would count it into every arc. The data inputs keep theirs: the
# model indexes their arcs by the slew at the pin and leaves the driver out,
# and with it the session's own slacks read as sign-off's.
set ::clock_tree_built 1
read_sdc $::env(FAE_VIEW_SDC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The views take sign-off's extraction of the corner, which the hand-off
# carries as its SPEF. The layout tool's own extraction put the port timing
# of the views up to 27 ps off the flat layout's at SS, which the chip would
# inherit.
set spef $handoff/$top.$corner.spef
file copy -force $::env(FAE_VIEW_SPEF) $spef
read_spef $spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# The model goes to the work folder. Its port arcs and clock tree arcs are
# margined against the flat layout before they are handed off.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/handoff.$corner.hold.rpt
write_timing_model -library_name ${top}_$corner $models/$top.$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
}
