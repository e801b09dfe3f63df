// ============================================================================
// fae_mbist.sv: March C- controller for every SRAM macro
// ============================================================================

module fae_mbist #(
  parameter int MACROS = 5 * fae_pkg::LANES
) (
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   start,
  output logic                   busy,
  output logic                   done,
  output logic                   failed,
  output logic                   mbist_active,
  output logic                   deep_ce,
  output logic                   deep_we,
  output logic [10:0]            deep_addr,
  output logic [38:0]            deep_wdata,
  output logic                   shallow_ce,
  output logic                   shallow_we,
  output logic [7:0]             shallow_addr,
  output logic [63:0]            shallow_wdata,
  input  logic [MACROS-1:0][63:0] macro_rdata,
  output logic [MACROS-1:0][17:0] result
);

  // March elements in order. Each of the two sequencers walks them over its
  // own depth, one operation a cycle.
  typedef enum logic [2:0] {
    W0_UP      = 3'd0,
    R0_W1_UP   = 3'd1,
    R1_W0_UP   = 3'd2,
    R0_W1_DOWN = 3'd3,
    R1_W0_DOWN = 3'd4,
    R0_UP      = 3'd5,
    CLEAR_UP   = 3'd6,
    FINISHED   = 3'd7
  } element_t;

  // Bit b of the background is b[0], inverted on odd addresses and for "1"
  localparam logic [63:0] BACKGROUND = 64'hAAAA_AAAA_AAAA_AAAA;

  // A read leaves the output registers in cycle t, is registered in the
  // wrapper, and its data is on the wrapper's rdata in cycle t+3. The
  // compare registers it again (t+4), finds the failing groups (t+5), then
  // the fail flag and lowest bit (t+6), and updates the result (t+7). Check
  // stage k of a sequencer holds cycle t+1+k.

  logic start_accept;
  logic busy_q;
  logic done_q;
  logic failed_q;
  logic mbist_active_q;
  logic clear_results_q;
  logic running;
  logic issuing;
  logic finish;

  assign start_accept = start && !busy_q;

  // --------------------------------------------------------------------------
  // Sequencers: 0 marches the 2048-word macros, 1 the 256-word macros
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < 2; s++) begin : g_sequencer
    localparam int                      ADDRESS_BITS = (s == 0) ? 11 : 8;
    localparam int                      WIDTH        = (s == 0) ? 39 : 64;
    localparam logic [ADDRESS_BITS-1:0] LAST         = '1;

    element_t                     element_q;
    logic                         phase_q;
    logic [ADDRESS_BITS-1:0]      address_q;
    logic                         operate;
    logic                         read;
    logic                         two_operations;
    logic                         down;
    logic                         polarity;
    logic                         step;
    logic                         at_end;
    element_t                     element_next;

    logic                         out_ce_q;
    logic                         out_we_q;
    logic [ADDRESS_BITS-1:0]      out_addr_q;
    logic [WIDTH-1:0]             out_wdata_q;
    logic                         out_invert_q;

    logic [4:0]                   check_read_q;
    logic [2:0]                   check_invert_q;
    logic [5:0][ADDRESS_BITS-1:0] check_address_q;

    // Operation of this cycle
    assign operate        = element_q != FINISHED;
    assign two_operations = element_q inside {R0_W1_UP, R1_W0_UP, R0_W1_DOWN, R1_W0_DOWN};
    assign read           = element_q == R0_UP || (two_operations && !phase_q);
    assign down           = element_q inside {R0_W1_DOWN, R1_W0_DOWN};
    assign polarity       = read ? (element_q inside {R1_W0_UP, R1_W0_DOWN}) : (element_q inside {R0_W1_UP, R0_W1_DOWN});
    assign step           = !two_operations || phase_q;
    assign at_end         = down ? address_q == '0 : address_q == LAST;
    assign element_next   = element_t'(element_q + 3'd1);

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        element_q <= FINISHED;
        phase_q   <= 1'b0;
        address_q <= '0;
      end else if (start_accept) begin
        element_q <= W0_UP;
        phase_q   <= 1'b0;
        address_q <= '0;
      end else if (operate) begin
        if (two_operations) begin
          phase_q <= !phase_q;
        end
        if (step && at_end) begin
          element_q <= element_next;
          address_q <= (element_next inside {R0_W1_DOWN, R1_W0_DOWN}) ? LAST : '0;
        end else if (step) begin
          address_q <= down ? address_q - 1'b1 : address_q + 1'b1;
        end
      end
    end

    // Output registers
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        out_ce_q     <= 1'b0;
        out_we_q     <= 1'b0;
        out_addr_q   <= '0;
        out_wdata_q  <= '0;
        out_invert_q <= 1'b0;
      end else begin
        out_ce_q     <= operate;
        out_we_q     <= operate && !read;
        out_addr_q   <= address_q;
        out_invert_q <= address_q[0] ^ polarity;
        if (element_q == CLEAR_UP) begin
          out_wdata_q <= '0;
        end else begin
          out_wdata_q <= BACKGROUND[WIDTH-1:0] ^ {WIDTH{address_q[0] ^ polarity}};
        end
      end
    end

    // Check pipeline, aligned with the read data
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        check_read_q    <= '0;
        check_invert_q  <= '0;
        check_address_q <= '0;
      end else begin
        check_read_q    <= {check_read_q[3:0], out_ce_q && !out_we_q};
        check_invert_q  <= {check_invert_q[1:0], out_invert_q};
        check_address_q <= {check_address_q[4:0], out_addr_q};
      end
    end
  end

  assign deep_ce       = g_sequencer[0].out_ce_q;
  assign deep_we       = g_sequencer[0].out_we_q;
  assign deep_addr     = g_sequencer[0].out_addr_q;
  assign deep_wdata    = g_sequencer[0].out_wdata_q;
  assign shallow_ce    = g_sequencer[1].out_ce_q;
  assign shallow_we    = g_sequencer[1].out_we_q;
  assign shallow_addr  = g_sequencer[1].out_addr_q;
  assign shallow_wdata = g_sequencer[1].out_wdata_q;

  // The previous results are cleared when the shallow march reaches its
  // first read, 256 cycles after busy rises, not at the start. The TAP sees
  // busy at once, without a tck edge, so a capture that takes the results
  // takes them before that clear (fae_tap).
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      clear_results_q <= 1'b0;
    end else begin
      clear_results_q <= g_sequencer[1].element_q == W0_UP && g_sequencer[1].address_q == '1;
    end
  end

  // --------------------------------------------------------------------------
  // Compare and results, per macro
  // --------------------------------------------------------------------------
  // Macro m is kind m % 5 of lane m / 5: kind 0 is 2048x39, kinds 1, 2 and 4
  // are 256x64, kind 3 is 256x32. The lowest failing bit is found within
  // groups of 16 bits in one cycle and among the groups in the next.
  logic [MACROS-1:0] fail_flags;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int KIND         = m % 5;
    localparam int SEQUENCER    = (KIND == 0) ? 0 : 1;
    localparam int WIDTH        = (KIND == 0) ? 39 : (KIND == 3) ? 32 : 64;
    localparam int ADDRESS_BITS = (KIND == 0) ? 11 : 8;
    localparam int GROUPS       = (WIDTH + 15) / 16;
    localparam int BIT_BITS     = (WIDTH > 32) ? 6 : 5;

    logic                    invert_q;
    logic [WIDTH-1:0]        read_data_q;
    logic [WIDTH-1:0]        difference;
    logic [GROUPS-1:0]       group_fail;
    logic [GROUPS-1:0][3:0]  group_bit;
    logic                    fail_q;
    logic [BIT_BITS-1:0]     bit_q;
    logic                    result_fail_q;
    logic [ADDRESS_BITS-1:0] result_address_q;
    logic [BIT_BITS-1:0]     result_bit_q;

    // Expected polarity, copied per macro so that no single flop drives the
    // compares of the whole block
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        invert_q <= 1'b0;
      end else begin
        invert_q <= g_sequencer[SEQUENCER].check_invert_q[2];
      end
    end

    // Read data, taken across the block without logic in the way
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        read_data_q <= '0;
      end else if (busy_q) begin
        read_data_q <= macro_rdata[m][WIDTH-1:0];
      end
    end

    assign difference = read_data_q ^ BACKGROUND[WIDTH-1:0] ^ {WIDTH{invert_q}};

    // Lowest failing bit within each group of up to 16 bits
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int SIZE  = (WIDTH - 16 * g < 16) ? WIDTH - 16 * g : 16;
      localparam int INDEX = (SIZE > 8) ? 4 : 3;

      logic             any_q;
      logic [INDEX-1:0] index_q;

      always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
          any_q   <= 1'b0;
          index_q <= '0;
        end else begin
          any_q   <= |difference[16 * g +: SIZE];
          index_q <= INDEX'(lowest_bit(16'(difference[16 * g +: SIZE])));
        end
      end

      assign group_fail[g] = any_q;
      assign group_bit[g]  = 4'(index_q);
    end

    // Lowest failing group
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        fail_q <= 1'b0;
        bit_q  <= '0;
      end else begin
        fail_q <= g_sequencer[SEQUENCER].check_read_q[4] && |group_fail;
        bit_q  <= '0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
          if (group_fail[g]) begin
            bit_q <= BIT_BITS'(16 * g + int'(group_bit[g]));
          end
        end
      end
    end

    // First failing read
    always_ff @(posedge core_clk) begin
      if (!core_reset_n || clear_results_q) begin
        result_fail_q    <= 1'b0;
        result_address_q <= '0;
        result_bit_q     <= '0;
      end else if (fail_q && !result_fail_q) begin
        result_fail_q    <= 1'b1;
        result_address_q <= g_sequencer[SEQUENCER].check_address_q[5];
        result_bit_q     <= bit_q;
      end
    end

    assign fail_flags[m] = result_fail_q;
    assign result[m]     = {6'(result_bit_q), 11'(result_address_q), result_fail_q};
  end

  function automatic logic [3:0] lowest_bit(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------
  assign running = g_sequencer[0].element_q != FINISHED || g_sequencer[1].element_q != FINISHED;
  assign issuing = g_sequencer[0].out_ce_q || g_sequencer[1].out_ce_q;
  assign finish  = busy_q && !running && !issuing;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (start_accept) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
    end else if (finish) begin
      busy_q <= 1'b0;
      done_q <= 1'b1;
    end
  end

  // One cycle longer than busy, because the wrappers register the last
  // write of the clear before it reaches the macro
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mbist_active_q <= 1'b0;
    end else begin
      mbist_active_q <= start_accept || busy_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      failed_q <= 1'b0;
    end else begin
      failed_q <= |fail_flags;
    end
  end

  assign busy         = busy_q;
  assign done         = done_q;
  assign failed       = failed_q;
  assign mbist_active = mbist_active_q;

endmodule
