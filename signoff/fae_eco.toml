# =============================================================================
# fae_eco.toml: sign-off configuration of release 1.2
# =============================================================================

include = ["signoff/fae.limits.toml", "signoff/fae_bumps.toml", "signoff/fae_block.toml"]
design  = "design_eco.json"

# About 85,000 placed cells and 20 macros: every tool gets three times its
# default time
patience = 3

# Release 1.2's build and release 1.1's, whose boundary it keeps. Parallel
# MBIST is the heavier load here, since the bypass logic toggles with every macro
# input: 168.62 mW against the workload's 168.13 mW.
[vars]
build    = "build/fae_eco"
start    = "build/fae"
stage    = "final"
workload = "test=mbist"
sdc_dir  = "constraints"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------
[files]
synth = "$build/synth/fae.v"
def   = "$build/$stage/fae.def"
gds   = "$build/final/fae.gds"

# -----------------------------------------------------------------------------
# Release 1.1's boundary
# -----------------------------------------------------------------------------
[frozen]
start  = "$start/final/fae.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a drop-in for release 1.1, laid out from its own synthesis in release 1.1's outline with its pins"

# -----------------------------------------------------------------------------
# Clock-domain crossings of this layout
# -----------------------------------------------------------------------------
# Chain 8 of this layout ends on a TAP flop
[[crossing]]
scheme = "other"
from   = ["u_tap.*"]
to     = ["scan_out"]
reason = "a scan output carries its chain only in shift, where every clock port takes the one tester clock"
