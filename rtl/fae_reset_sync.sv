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

  // Scan bypass
  // The bypass is built from kit cells, because synthesis merged a plain
  // mux into the reset logic of every flop with a redundant term that kept
  // the port reaching them with test_mode held at 0.
  logic functional;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (synced_n),
    .Y  (rst_out_n)
  );

endmodule
