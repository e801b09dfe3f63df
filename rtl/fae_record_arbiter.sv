// ============================================================================
// fae_record_arbiter.sv: round-robin merge of fail logs into the record stream
// ============================================================================

module fae_record_arbiter
  import fae_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 hold,

  input  logic [LANES-1:0]                     head_valid,
  input  logic [LANES-1:0][RECORD_BITS-1:0]    head_record,
  output logic [LANES-1:0]                     head_pop,

  input  logic                                 rec_ready,
  output logic                                 rec_valid,
  output logic [RECORD_BITS-1:0]               rec_data
);

  // ==========================================================================
  // Lane grant
  // ==========================================================================
  // A record is taken from a lane only while the prefetch register is empty,
  // so the grant never depends on rec_ready.
  logic                           prefetch_valid_q;
  logic [RECORD_BITS-1:0]         prefetch_record_q;
  logic [LANE_BITS-1:0]           last_grant_q;
  logic [LANE_BITS-1:0]           grant;
  logic                           push;
  logic [RECORD_BITS-1:0]         push_record;

  always_comb begin
    grant = last_grant_q;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (head_valid[(int'(last_grant_q) + offset) % LANES]) begin
        grant = LANE_BITS'((int'(last_grant_q) + offset) % LANES);
      end
    end
  end

  assign push        = !hold && !prefetch_valid_q && (|head_valid);
  assign push_record = head_record[grant];

  always_comb begin
    head_pop = '0;
    head_pop[grant] = push;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_grant_q <= '0;
    end else if (push) begin
      last_grant_q <= grant;
    end
  end

  // ==========================================================================
  // Output and prefetch registers
  // ==========================================================================
  // rec_ready reaches the output register through one gate: the register
  // loads when the receiver takes its record or when it holds none. The
  // prefetch register catches a granted record while the output stalls.
  logic                           load;

  assign load = rec_ready || !rec_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      rec_valid        <= 1'b0;
      rec_data         <= '0;
      prefetch_valid_q <= 1'b0;
    end else if (load) begin
      rec_valid        <= prefetch_valid_q || push;
      rec_data         <= prefetch_valid_q ? prefetch_record_q : ({RECORD_BITS{push}} & push_record);
      prefetch_valid_q <= 1'b0;
    end else if (push) begin
      prefetch_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !load) begin
      prefetch_record_q <= push_record;
    end
  end

endmodule
