# =============================================================================
# settings_eco.tcl: layout settings of release 1.2
# =============================================================================
# Sourced after settings.tcl; each entry here replaces the shared one.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Signal pins as released, which every four-lane release keeps
set fae(pin_file) flow/pins_1g6.tsv

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The scan chains are stitched in the order of a first placement. Without the
# pins that placement put lane 0's compare in the south-west corner, 470 um
# of wire from its fail-mask pins at the north-east, which missed their
# output budget by 23.5 ps after the ECO stage. The pins go in ahead of it,
# as in release 1.4.
set fae(place_pins_first) 1

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# With the shared repair, the bypass's macro write-data paths and the
# compare counts missed by up to 41.2 ps at the final stage. High-effort
# setup repair and an ECO-stage setup repair on the extracted wires close
# them, as in the 1.6 GHz grade and the low-power block.
set fae(setup_effort)     high
set fae(eco_setup_margin) 5

# -----------------------------------------------------------------------------
# ECO on the routed layout
# -----------------------------------------------------------------------------
# The shared randomizer's port registers (beat_valid, page_start_q) stand in
# the north-west at the mean arrival of the core_clk tree, and the compare
# counts of lanes 2 and 3 in the south-east on its earliest leaves, 21 ps
# under the mean at SS. Their paths cross about 320 um of the core and still
# missed by 6.7 ps after the ECO's setup repair. The port registers have to
# stay at the mean, so the counts that miss the setup margin on extracted
# wires get one clock buffer a leaf instead. Paths from the counts had 80 ps
# and more in hand.
#
# With the released pins the lanes' SRAM read registers, the APB copy of the
# SRAM read data and counter_clear also capture on early leaves, 27 to 111 ps
# under their start registers at SS, and missed by up to 6.9 ps at the final
# stage. Their own paths had 63 ps and more in hand, so those that miss the
# margin get one buffer a leaf as well.
set fae(eco_clock_delay) {g_lane[*].u_lane.u_compare.beat_*_count* g_lane[*].u_lane.*.u_sram*.rdata* \
                          u_regs.counter_clear* u_regs.sram_rdata_q*}

# The macro pin paths still short of the margin carried hold buffers that
# the placed layout needed and the extracted wires do not (29 and 86 ps of
# hold in hand at FF on the two worst), so the ECO stage reviews them.
set fae(eco_hold_buffer_review) 1
