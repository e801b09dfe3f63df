// ============================================================================
// fae_sync_metastable.sv: synchronizer model with a metastable first stage
// ============================================================================

// Stands in for fae_sync in the proofs. A bit whose input changed since the
// previous clock edge may resolve to either value in the first stage, so a
// change reaches q after STAGES or STAGES + 1 edges, and a short pulse may be
// seen or missed.
module fae_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Changes of d since the previous edge, on the solver's step
  logic             clk_step_q;
  logic [WIDTH-1:0] d_step_q;
  logic [WIDTH-1:0] changed_q;
  logic [WIDTH-1:0] changed;

  assign changed = changed_q | (d ^ d_step_q);

  always @($global_clock) begin
    clk_step_q <= clk;
    d_step_q   <= d;
    changed_q  <= (clk && !clk_step_q) ? (d ^ d_step_q) : changed;
  end

  // Flop chain
  (* anyseq *) logic [WIDTH-1:0] resolved;

  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= (changed & resolved) | (~changed & d);
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_q[stage] <= stage_q[stage-1];
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
