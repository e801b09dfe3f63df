// ============================================================================
// fae_reset_sync.sv: reset synchronizer with scan bypass
// ============================================================================

module fae_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // Assertion and release both take two cycles, because the registers behind
  // this synchronizer use synchronous reset.
  fae_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced_n)
  );

  // Scan controls the reset from the port
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
