# =============================================================================
# fae_capture.sdc: fae constraints, at-speed scan capture mode
# =============================================================================
set fae_mode capture
source [file join [file dirname [info script]] fae.sdc]
