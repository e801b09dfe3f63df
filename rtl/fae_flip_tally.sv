// ============================================================================
// fae_flip_tally.sv: per-bit rise and fall flip tallies
// ============================================================================

module fae_flip_tally
  import fae_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         counter_clear,

  input  logic [BEAT_BITS-1:0]         beat_rise,
  input  logic [BEAT_BITS-1:0]         beat_fall,

  input  logic [4:0]                   read_index,
  output logic [COUNTER_BITS-1:0]      read_data
);

  // Tally i counts rise fails of bit i, tally 16 + i fall fails of bit i
  logic [FLIP_TALLIES-1:0]        flip;
  logic [COUNTER_BITS-1:0]        tally [FLIP_TALLIES];

  assign flip = {beat_fall, beat_rise};

  // ==========================================================================
  // Tallies
  // ==========================================================================
  // Each tally has its own clock gate, opened by a fail on its bit, a clear
  // or reset. A saturated tally keeps its gate shut.
  for (genvar index = 0; index < FLIP_TALLIES; index++) begin : g_tally
    logic                    tally_enable;
    logic                    tally_clk;
    logic [COUNTER_BITS-1:0] tally_q;

    assign tally_enable = (flip[index] && !(&tally_q)) || counter_clear || !reset_n;
    assign tally[index] = tally_q;

    fae_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (tally_enable),
      .scan_en   (scan_en),
      .gated_clk (tally_clk)
    );

    always_ff @(posedge tally_clk) begin
      if (!reset_n || counter_clear) begin
        tally_q <= '0;
      end else begin
        tally_q <= tally_q + 1'b1;
      end
    end
  end

  assign read_data = tally[read_index];

endmodule
