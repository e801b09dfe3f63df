# =============================================================================
# settings_lp.tcl: layout settings of the low-power 1.5 GHz block
# =============================================================================
# Sourced after settings.tcl; each entry here replaces the shared one.

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Signal pins of release 1.2, the table that the 1.6 GHz grade reads too
set fae(pin_file) flow/pins_1g6.tsv
