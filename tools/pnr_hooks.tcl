# =============================================================================
# pnr_hooks.tcl: laypnr settings that the layout flow picks up
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# laypnr's tree builder trades skew for data slack unless -max_skew bounds it.
# A bound of 0 asks for a balanced tree with no skew on purpose, which keeps
# the port registers near the mean arrival that the port budgets count from.
# On the placed fae the core_clk tree came out at 43.5 ps of skew without the
# bound and at 39.0 ps with it.
set fae_tool_options(clock_tree_synthesis) {-max_skew 0}

# -----------------------------------------------------------------------------
# Hold repair on the routed layout
# -----------------------------------------------------------------------------
# laypnr's hold repair also pads ends that already meet the margin. On the
# routed fae that took 393 buffers for 22 ends that missed it; with
# -hold_missed_only it took 22. An ECO moves no placed cell.
set fae_tool_options(repair_timing) {-hold_missed_only -skip_cell_moves}

# -----------------------------------------------------------------------------
# Setup repair of a faster grade
# -----------------------------------------------------------------------------
# At 625 ps laypnr's setup repair stopped at -26.5 ps on the global routes of
# run 10g, reporting that further steps gained less than they cost in area.
# Where the grade asks for high setup effort, repair may spend more area on
# the period and goes on to close the ends within reach.
if {[info exists ::fae(setup_effort)] && $::fae(setup_effort) eq "high"} {
    set_opt_config -effort high -area_per_period 20 -close_reachable 1
}

# Setup repair on the routed layout moves no placed cell either
set fae_tool_options(repair_timing_setup) {-skip_cell_moves}
