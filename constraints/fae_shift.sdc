# =============================================================================
# fae_shift.sdc: fae constraints, scan shift mode at 100 MHz
# =============================================================================
set fae_mode shift
source [file join [file dirname [info script]] fae.sdc]
