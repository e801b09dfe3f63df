// ============================================================================
// fakeram7_2048x39.sv: behavioural model of the kit macro fakeram7_2048x39
// ============================================================================

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  fae_sram_model #(
    .WIDTH (39),
    .DEPTH (2048)
  ) u_array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
