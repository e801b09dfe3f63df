# =============================================================================
# settings_1g6.tcl: layout settings of the 1.6 GHz speed grade
# =============================================================================
# Sourced after settings.tcl; each entry here replaces the shared one.
