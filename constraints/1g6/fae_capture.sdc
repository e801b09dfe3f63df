# =============================================================================
# fae_capture.sdc: fae constraints of the 1.6 GHz speed grade, scan capture
# =============================================================================
# The 1.6 GHz grade times core_clk at 625 ps; every other constraint is the
# 1.5 GHz grade's, port budgets in absolute time included.
set fae_core_period 625
set fae_mode capture
source [file join [file dirname [info script]] .. fae.sdc]
