# =============================================================================
# fae.toml: sign-off configuration of the fae block
# =============================================================================

include = "signoff/fae.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------
[files]
synth = "build/fae/synth/fae.v"
def   = "build/fae/final/fae.def"
gds   = "build/fae/final/fae.gds"

# -----------------------------------------------------------------------------
# Macros and their own models
# -----------------------------------------------------------------------------
# The kit's model ORs every write into the old word, so each macro is
# simulated by the project's model, which can also carry loaded faults.
[[macro]]
name  = "fakeram7_2048x39"
model = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv", "model/sram/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv", "model/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv", "model/sram/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fae_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fae_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fae_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fae_mbist.sdc"]

# -----------------------------------------------------------------------------
# Scan added by the layout flow
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
