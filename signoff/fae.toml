# =============================================================================
# fae.toml: sign-off configuration of the fae block
# =============================================================================

include = ["signoff/fae.limits.toml", "signoff/fae_bumps.toml", "signoff/fae_block.toml"]
design  = "design.json"

# About 83,000 placed cells and 20 macros: every tool gets three times its
# default time
patience = 3

# Build folder and the layout stage whose DEF is judged; CI checks the
# routed one
[vars]
build    = "build/fae"
stage    = "final"
workload = "test=workload"
sdc_dir  = "constraints"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------
[files]
synth = "$build/synth/fae.v"
def   = "$build/$stage/fae.def"
gds   = "$build/final/fae.gds"

# -----------------------------------------------------------------------------
# Clock-domain crossings of this layout
# -----------------------------------------------------------------------------
# Chain 18 of this layout ends on a TAP flop
[[crossing]]
scheme = "other"
from   = ["u_tap.*"]
to     = ["scan_out"]
reason = "a scan output carries its chain only in shift, where every clock port takes the one tester clock"
