# =============================================================================
# fae_func.sdc: fae constraints, functional mode
# =============================================================================
set fae_mode func
source [file join [file dirname [info script]] fae.sdc]
