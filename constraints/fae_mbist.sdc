# =============================================================================
# fae_mbist.sdc: fae constraints, MBIST mode at core speed
# =============================================================================
set fae_mode mbist
source [file join [file dirname [info script]] fae.sdc]
