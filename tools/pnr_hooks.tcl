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
