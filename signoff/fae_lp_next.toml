# =============================================================================
# fae_lp_next.toml: release 1.4's RTL judged by the successor testbench
# =============================================================================
# The low-power block's design and settings with tb/next/fae_tb.sv as its
# bench, for the function checks at four lanes. It judges RTL only, so the
# drop-in boundary is left to fae_lp.toml.
include = ["signoff/fae.limits.toml", "signoff/fae_bumps.toml", "signoff/fae_block.toml"]
design  = "design_lp_next.json"

patience = 3

# Build folder, the layout stage whose DEF is judged, the heavier of the two
# loads and the 1.5 GHz mode files
[vars]
build    = "build/fae_lp"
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
# Clock-domain crossings of this layout
# -----------------------------------------------------------------------------
# A chain ends on a TAP flop in the 1.5 GHz layouts (chain 12 in release 1.4)
[[crossing]]
scheme = "other"
from   = ["u_tap.*"]
to     = ["scan_out"]
reason = "a scan output carries its chain only in shift, where every clock port takes the one tester clock"
