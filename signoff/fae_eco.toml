# =============================================================================
# fae_eco.toml: sign-off configuration of the ECO'd fae block
# =============================================================================

include = ["signoff/fae.limits.toml", "signoff/fae_bumps.toml", "signoff/fae_block.toml"]
design  = "design_eco.json"

# About 85,000 placed cells and 20 macros: every tool gets three times its
# default time
patience = 3

# ECO build and the release build that it starts from. Parallel MBIST is
# the heavier load here, since the bypass logic toggles with every macro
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
# The netlist that equivalence proves the ECO against is the changed RTL's
# synthesis
[files]
synth = "$build/synth/fae.v"
def   = "$build/$stage/fae.def"
gds   = "$build/final/fae.gds"

# -----------------------------------------------------------------------------
# Release database
# -----------------------------------------------------------------------------
# The ECO adds cells and wires only: every cell of the release keeps its
# master and place, and the ports, pins, outline and clock tree stay
[frozen]
start  = "$start/final/fae.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on release 1.1's routed database"

# -----------------------------------------------------------------------------
# Clock-domain crossings of this layout
# -----------------------------------------------------------------------------
# Chain 14 ends on a TAP flop in the 1.5 GHz layouts
[[crossing]]
scheme = "other"
from   = ["u_tap.*"]
to     = ["scan_out"]
reason = "a scan output carries its chain only in shift, where every clock port takes the one tester clock"
