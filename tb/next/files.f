model/sram/fae_sram_fault_pkg.sv
model/fae_model_pkg.sv
tb/next/fae_tb.sv
