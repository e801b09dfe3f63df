# =============================================================================
# fae_1g6.toml: sign-off configuration of the fae block's 1.6 GHz speed grade
# =============================================================================
# Release 1.2's function at core_clk 625 ps, laid out anew as a drop-in for
# the 1.5 GHz block: the frozen check holds it to release 1.2's ports, pins,
# pin order and outline.
include = ["signoff/fae_1g6.limits.toml", "signoff/fae_bumps.toml", "signoff/fae_block.toml"]
design  = "design_1g6.json"

# About 95,000 placed cells and 20 macros: every tool gets three times its
# default time
patience = 3

# Build folder, the layout stage whose DEF is judged, the heavier of the two
# loads (at 1.6 GHz the workload, 180.90 mW against 179.97 mW in parallel
# MBIST on run 17's layout), the grade's mode files, and release 1.2's
# build, whose final DEF the drop-in is held to
[vars]
build    = "build/fae_1g6"
stage    = "final"
workload = "test=workload"
sdc_dir  = "constraints/1g6"
start    = "build/fae_eco"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------
[files]
synth = "$build/synth/fae.v"
def   = "$build/$stage/fae.def"
gds   = "$build/final/fae.gds"

# -----------------------------------------------------------------------------
# Drop-in: release 1.2's boundary
# -----------------------------------------------------------------------------
# Placement and clock tree are new; what the chip sees of the block's edge
# is release 1.2's
[frozen]
start  = "$start/final/fae.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.6 GHz grade drops into release 1.2's slot on the chip, with its outline and pins"
