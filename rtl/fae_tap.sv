// ============================================================================
// fae_tap.sv: 1149.1 test access port with MBIST registers
// ============================================================================

module fae_tap #(
  parameter int STATUS_BITS = 3 + 18 * 5 * fae_pkg::LANES
) (
  input  logic                   tck,
  input  logic                   tap_rst_n,
  input  logic                   test_mode,
  input  logic                   tap_tms,
  input  logic                   tap_tdi,
  output logic                   tap_tdo,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_reset_n,
  output logic                   mbist_start,
  input  logic [STATUS_BITS-1:0] mbist_status
);

  // --------------------------------------------------------------------------
  // Controller and instructions
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1FAE_0001;

  // TRST, also held in scan so that these flops stay out of the chains
  logic tap_reset_n;

  assign tap_reset_n = tap_rst_n && !test_mode;

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  logic [3:0] instruction_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      instruction_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      instruction_shift_q <= {tap_tdi, instruction_shift_q[3:1]};
    end
  end

  // The instruction takes effect on the falling edge of tck in Update-IR, as
  // 1149.1 asks, so that it holds when tck stops in that state
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= instruction_shift_q;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  // One shift register serves every instruction. TDI enters at bit 31 for
  // IDCODE, at bit 0 for the one-bit registers and at the top for
  // MBIST_STATUS.
  logic                   busy_sync;
  logic                   idle_n;
  logic                   busy_view;
  logic                   ran_q;
  logic                   ran_sync;
  logic                   core_up;
  logic                   busy_seen;
  logic                   results_valid;
  logic [STATUS_BITS-1:2] results;
  logic [STATUS_BITS-1:0] status_capture;
  logic [STATUS_BITS-1:0] data_capture;
  logic [STATUS_BITS-1:0] data_shifted;
  logic [STATUS_BITS-1:0] data_shift_q;
  logic                   one_bit_register;
  logic                   status_fresh_q;
  logic                   status_up_q;
  logic                   status_hidden;

  // The core's done is "a run has started since the core reset and busy is
  // 0". The TAP takes the first half from ran_q, which changes only at a
  // start and at a core reset, so that the end of a run changes busy alone.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ran_q <= 1'b0;
    end else if (mbist_status[0]) begin
      ran_q <= 1'b1;
    end
  end

  fae_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ran_sync (
    .clk (tck),
    .d   (ran_q),
    .q   (ran_sync)
  );

  fae_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_busy_sync (
    .clk (tck),
    .d   (mbist_status[0]),
    .q   (busy_sync)
  );

  // tck may stop at any time, so the TAP sees a start without a tck edge: the
  // core's busy clears this synchronizer at once, and its release passes two
  // tck edges after busy falls. The view of busy is 1 while either copy is,
  // so that it falls only once the two-stage copy, which selects the
  // results, is 0 as well. Test mode holds it at 1.
  fae_async_reset_sync u_busy_hold_sync (
    .clk       (tck),
    .rst_in_n  (!mbist_status[0] && !test_mode),
    .test_mode (test_mode),
    .rst_out_n (idle_n)
  );

  assign busy_view = !idle_n || busy_sync;

  // A core reset clears the results two core cycles after core_rst_n falls.
  // The TAP hides the status at once, and shows it again two tck edges after
  // release, when the copy of ran_q already holds 0.
  fae_async_reset_sync u_core_reset_sync (
    .clk       (tck),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up)
  );

  // Capture-DR of MBIST_STATUS takes three things: the view of busy at bit 0,
  // ran_sync at bit 1 and the results, which only the two-stage copies
  // select, at the top. core_up goes into status_up_q. A start or a core
  // reset reaches bit 0 or status_up_q at once and may meet the capture
  // edge; each is a single flop, which settles to the old or the new value,
  // while the results, cleared 256 core cycles after a start and two after
  // a core reset, hold still around that edge. The next tck edge, in
  // Shift-DR or Exit1-DR, then forms the word from those settled values:
  // busy is bit 0 and core_up, done is bit 1 with neither busy nor a core
  // reset, and the results show only with done. Every capture is thus the
  // word from before a start or a core reset, or the one after it.
  assign results_valid  = ran_sync && !busy_sync;
  assign results        = results_valid ? mbist_status[STATUS_BITS-1:2] : '0;
  assign status_capture = {results, ran_sync, busy_view};
  assign busy_seen      = core_up && busy_view;
  assign status_hidden  = data_shift_q[0] || !status_up_q;

  assign one_bit_register = instruction_q != IDCODE && instruction_q != MBIST_STATUS;

  always_comb begin
    case (instruction_q)
      IDCODE:       data_capture = STATUS_BITS'(IDCODE_VALUE);
      MBIST_CTRL:   data_capture = STATUS_BITS'(busy_seen);
      MBIST_STATUS: data_capture = status_capture;
      default:      data_capture = '0;
    endcase
  end

  always_comb begin
    data_shifted = {tap_tdi, data_shift_q[STATUS_BITS-1:1]};
    if (instruction_q == IDCODE) begin
      data_shifted[31] = tap_tdi;
    end
    if (one_bit_register) begin
      data_shifted[0] = tap_tdi;
    end
    // First edge after an MBIST_STATUS capture: done and the results go to
    // 0 when busy or a core reset was seen
    if (status_fresh_q && status_hidden) begin
      data_shifted[STATUS_BITS-2:0] = '0;
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      data_shift_q <= data_capture;
    end else if (state_q == SHIFT_DR) begin
      data_shift_q <= data_shifted;
    end else if (status_fresh_q && status_hidden) begin
      data_shift_q <= {{(STATUS_BITS - 1){1'b0}}, data_shift_q[0] && status_up_q};
    end
  end

  always_ff @(posedge tck) begin
    status_fresh_q <= state_q == CAPTURE_DR && instruction_q == MBIST_STATUS;
    if (state_q == CAPTURE_DR) begin
      status_up_q <= core_up;
    end
  end

  // --------------------------------------------------------------------------
  // MBIST start
  // --------------------------------------------------------------------------
  // Update-DR of MBIST_CTRL with bit 0 set flips the start toggle on the
  // falling edge of tck in that state, so that a start needs no further tck
  // edge
  logic start_toggle_q;

  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      start_toggle_q <= 1'b0;
    end else if (state_q == UPDATE_DR && instruction_q == MBIST_CTRL && data_shift_q[0]) begin
      start_toggle_q <= !start_toggle_q;
    end
  end

  // --------------------------------------------------------------------------
  // TDO
  // --------------------------------------------------------------------------
  logic tdo_q;

  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= instruction_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= data_shift_q[0] && (!status_fresh_q || status_up_q);
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tap_tdo = tdo_q;

  // --------------------------------------------------------------------------
  // Core side of the start
  // --------------------------------------------------------------------------
  // TRST clears the toggle at once, and that edge reaches core_clk together
  // with TRST itself. The toggle therefore passes two more flops than the
  // reset, and edges are ignored while the reset is seen.
  logic tap_up;
  logic start_toggle_sync;
  logic start_seen_q;
  logic mbist_start_q;

  fae_reset_sync u_tap_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (tap_reset_n),
    .test_mode (test_mode),
    .rst_out_n (tap_up)
  );

  fae_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_start_sync (
    .clk (core_clk),
    .d   (start_toggle_q),
    .q   (start_toggle_sync)
  );

  // The edge detector follows the synchronizer in every cycle, reset included
  always_ff @(posedge core_clk) begin
    start_seen_q <= start_toggle_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= tap_up && start_toggle_sync != start_seen_q;
    end
  end

  assign mbist_start = mbist_start_q;

endmodule
