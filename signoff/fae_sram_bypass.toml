# =============================================================================
# fae_sram_bypass.toml: function sign-off of one SRAM wrapper kind
# =============================================================================

# A wrapper alone is judged by the function checks (design, bench, coverage,
# mutants), whose bars are the command's own, so no limits file is included.
kind   = "block"
kit    = "asap7"
name   = "fae_sram_$kind"
design = "tests/bypass/design_$kind.json"

# Wrapper kind: 2048x39, 256x64 or 256x32 (-D kind=...)
[vars]
kind = "2048x39"

# -----------------------------------------------------------------------------
# Macros and their own models
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_2048x39"
model = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv", "model/sram/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv", "model/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv", "model/sram/fakeram7_256x32.sv"]
