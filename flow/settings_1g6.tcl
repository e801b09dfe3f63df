# =============================================================================
# settings_1g6.tcl: layout settings of the 1.6 GHz speed grade
# =============================================================================
# Sourced after settings.tcl; each entry here replaces the shared one.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Signal pins of release 1.2, so that the block drops into its slot
set fae(pin_file) flow/pins_1g6.tsv

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chains start and end on core_clk flops: a TAP flop at a chain's end
# reached scan_out at -47.5 ps against the 625 ps crossing bound (run 10a)
set fae(scan_main_ends) 1

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Repair spends area on the period, and the ECO stage repairs setup on the
# extracted wires before hold: the compare counts and macro inputs were
# left at -26.5 ps on the global routes and -11.1 ps extracted (run 10g).
set fae(setup_effort)     high
set fae(eco_setup_margin) 5

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------
# The scan enable reached 19 SE pins of the APB bridge at up to 340.5 ps of
# slew at SS on the extracted wires of run 16's layout, against the 320 ps
# limit, so the ECO stage opens the scan-enable tree to slew repair, as in
# releases 1.1 and 1.4.
set fae(eco_repair_design) 1
