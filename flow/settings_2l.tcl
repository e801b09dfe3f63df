# =============================================================================
# settings_2l.tcl: layout settings of the two-lane derivative
# =============================================================================
# Sourced after settings.tcl; each entry here replaces the shared one.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Two lane bands of 330 rows (89.10 um), lane 0 at the north. The width is
# derived from the trial placement's cell and tap area, grown by release
# 1.4's growth from placement to the final layout, at 62% utilization with
# the macros (specification, Section 13.2): 3,250 sites, 175.50 um. The
# height is the 2048x39's, as in the four-lane block, and 8 rows more
# (2.16 um), which with the stacks moved to the core's edges open the gaps
# in and between the short pair's stacks to 3.2 um (see stack_gap below).
set fae(lanes)      2
set fae(band_rows)  330
set fae(core_rows)  660
set fae(core_sites) 3250

# Macro columns in two back-to-back pairs. The short macros of a lane stack
# in its band: both retry banks face channel 1, where the histogram's
# one-cycle accumulate loop reaches either bank, and the error histogram
# and the fail log face the east channel, where the records leave.
set fae(macro_columns) {
    {column_tally              0     R0}
    {column_tally              1     MY}
    {{retry_bank0 retry_bank1} {0 1} R0}
    {{error_hist fail_log}     {0 1} MY}
}

# Shares of the free width taken by the west channel, channel 1 and the
# east channel, from each channel's placed cell area in the trial placement
# with equal shares (run 14a), so that the three fill alike
set fae(channel_shares) {0.281 0.395 0.324}

# Gaps in the short pair's stacks. Each lane's logic lies on both sides of
# the short pair, and its nets cross the pair on M6 over the macros and on
# M2 and M4 through the gaps. With 1.08 um gaps the global routes after the
# clock tree overflowed at the pair's pin edges (run 15). The stacks now
# stand 0.27 um from the core's north and south edges, which leaves 3.2 um
# between the bands, and 3.24 um between the macros of a stack.
set fae(stack_gap)    3.24
set fae(stack_margin) 0.27

# North pins over channel 1, the centre one. The scan ports lie on the
# south edge, since the north edge is half as long as the four-lane block's.
set fae(north_pins) {
    1 {^(tck|tap_.*|apb_.*|core_clk|apb_clk|core_rst_n|apb_rst_n|test_mode|scan_en)$}
}
set fae(scan_pin_side) bottom

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains start and end on core_clk flops near their ports, with the TAP and
# APB flops in the middle of their chains
set fae(scan_main_ends) 1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Port buffers stay through the setup repair at placement, which took
# tap_rst_n's in run 15's first layout
set fae(keep_port_buffers) 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# A macro clock pin farther than this from the leaf's driver (um) gets a
# clock buffer of its own
set fae(macro_clock_reach) 20

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Release 1.4's repair: high-effort setup repair, and setup and slew repair
# in the ECO stage on the extracted wires
set fae(setup_effort)      high
set fae(eco_setup_margin)  5
set fae(eco_repair_design) 1
