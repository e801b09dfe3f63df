# =============================================================================
# fae_mbist.sdc: fae constraints of the 1.6 GHz speed grade, MBIST mode
# =============================================================================
# The 1.6 GHz grade times core_clk at 625 ps; every other constraint is the
# 1.5 GHz grade's, port budgets in absolute time included.
set fae_core_period 625
set fae_mode mbist
source [file join [file dirname [info script]] .. fae.sdc]
