# =============================================================================
# fae_2l.toml: sign-off configuration of the two-lane derivative
# =============================================================================
# Release 1.4's function with LANES = 2, a new level with its own outline
# and pins, so it has no frozen boundary
include = ["signoff/fae_2l.limits.toml", "signoff/fae_2l_bumps.toml", "signoff/fae_block.toml"]
design  = "design_2l.json"

patience = 3

# Build folder, the layout stage whose DEF is judged, the heavier of the two
# loads and the 1.5 GHz mode files
[vars]
build    = "build/fae_2l"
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
