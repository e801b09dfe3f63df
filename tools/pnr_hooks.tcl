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
