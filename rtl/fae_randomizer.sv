// ============================================================================
// fae_randomizer.sv: expected stream input registers and NAND randomizer
// ============================================================================

module fae_randomizer
  import fae_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  input  logic                         exp_valid,
  input  logic [BEAT_BITS-1:0]         exp_data,
  input  logic                         exp_page_start,
  input  logic [31:0]                  exp_seed,
  input  logic [STEP_BITS-1:0]         exp_retry_step,

  output logic                         beat_valid,
  output logic                         beat_page_start,
  output logic [BEAT_BITS-1:0]         beat_expected,
  output logic [STEP_BITS-1:0]         beat_retry_step
);

  // ==========================================================================
  // Edge 0: port registers
  // ==========================================================================
  logic                           page_start_q;
  logic [BEAT_BITS-1:0]           data_q;
  logic [31:0]                    seed_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid   <= 1'b0;
      page_start_q <= 1'b0;
    end else begin
      beat_valid   <= exp_valid;
      page_start_q <= exp_page_start;
    end
  end

  assign beat_page_start = beat_valid && page_start_q;

  always_ff @(posedge clk) begin
    data_q          <= exp_data;
    seed_q          <= exp_seed;
    beat_retry_step <= exp_retry_step;
  end

  // ==========================================================================
  // LFSR
  // ==========================================================================
  // state_q holds the state of the next beat. A page-start beat takes its
  // word from the seed itself, and a zero seed loads 1, whose top half is
  // also zero.
  logic [31:0]                    state_q;
  logic [31:0]                    page_state;

  assign page_state = {seed_q[31:1], seed_q[0] || (seed_q == 32'd0)};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= 32'd1;
    end else if (beat_valid) begin
      state_q <= lfsr_advance16(beat_page_start ? page_state : state_q);
    end
  end

  assign beat_expected = data_q ^ (beat_page_start ? seed_q[31:16] : state_q[31:16]);

endmodule
