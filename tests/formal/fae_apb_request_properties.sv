// ============================================================================
// fae_apb_request_properties.sv: request budget of the APB bridge
// ============================================================================

// Runs on the solver's step, so that it sees the edges of both clocks
module fae_apb_request_properties #(
  parameter int RESET_CYCLES       = 8,
  parameter int CORE_EDGES_PER_APB = 2
) (
  input logic apb_clk,
  input logic core_clk,
  input logic apb_rst_n,
  input logic core_rst_n,
  input logic core_reset_n,
  input logic req_valid,
  input logic req_watched,
  input logic watched_open_q,
  input logic apb_pready,
  input logic apb_pslverr
);

  // --------------------------------------------------------------------------
  // Clock edges
  // --------------------------------------------------------------------------
  logic apb_clk_step_q;
  logic core_clk_step_q;
  logic core_rst_n_step_q;
  logic req_valid_step_q;
  logic req_watched_step_q;
  logic apb_rise;
  logic core_rise;
  logic watched_request;

  always @($global_clock) begin
    apb_clk_step_q     <= apb_clk;
    core_clk_step_q    <= core_clk;
    core_rst_n_step_q  <= core_rst_n;
    req_valid_step_q   <= req_valid;
    req_watched_step_q <= req_watched;
  end

  assign apb_rise  = apb_clk && !apb_clk_step_q;
  assign core_rise = core_clk && !core_clk_step_q;

  // The register block takes a request at the core edge that ends the pulse
  assign watched_request = core_rise && req_valid_step_q && req_watched_step_q;

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  // apb_clk runs at least CORE_EDGES_PER_APB core cycles a period (7.5 in the
  // specification). Both resets are low at power-up for POWER_UP_CYCLES
  // apb_clk cycles, which flushes every flop. apb_rst_n then stays high, and
  // every later core_rst_n lasts RESET_CYCLES apb_clk cycles at least (40 ns
  // in the specification).
  localparam int POWER_UP_CYCLES = 8;

  logic       first_step_q = 1'b1;
  logic [3:0] core_edges_per_apb_q;
  logic [7:0] apb_reset_edges_q = '0;
  logic [7:0] core_reset_edges_q = '0;
  logic       apb_released_q = 1'b0;
  logic       armed_q = 1'b0;

  always @($global_clock) begin
    first_step_q <= 1'b0;

    if (apb_rise) begin
      core_edges_per_apb_q <= '0;
    end else if (core_rise && core_edges_per_apb_q != 4'hF) begin
      core_edges_per_apb_q <= core_edges_per_apb_q + 4'd1;
    end

    if (apb_rst_n) begin
      apb_reset_edges_q <= '0;
      apb_released_q    <= 1'b1;
    end else if (apb_rise && apb_reset_edges_q != 8'hFF) begin
      apb_reset_edges_q <= apb_reset_edges_q + 8'd1;
    end

    if (core_rst_n) begin
      core_reset_edges_q <= '0;
    end else if (apb_rise && core_reset_edges_q != 8'hFF) begin
      core_reset_edges_q <= core_reset_edges_q + 8'd1;
    end

    if (apb_released_q && core_rst_n) begin
      armed_q <= 1'b1;
    end
  end

  always_comb begin
    if (first_step_q) begin
      assume (!apb_rst_n);
      assume (!core_rst_n);
    end
    if (apb_rise) begin
      assume (core_edges_per_apb_q >= 4'(CORE_EDGES_PER_APB));
    end
    if (apb_released_q) begin
      assume (apb_rst_n);
    end
    if (apb_rst_n && !apb_released_q) begin
      assume (apb_reset_edges_q >= 8'(POWER_UP_CYCLES));
    end
    if (core_rst_n && !core_rst_n_step_q) begin
      assume (core_reset_edges_q >= (armed_q ? 8'(RESET_CYCLES) : 8'(POWER_UP_CYCLES)));
    end
  end

  // --------------------------------------------------------------------------
  // Request budget
  // --------------------------------------------------------------------------
  // The watched transfer may reach the register block once, and only while
  // the master still waits for it
  logic watched_taken_q = 1'b0;

  always @($global_clock) begin
    if (armed_q && watched_request) begin
      watched_taken_q <= 1'b1;
    end
  end

  always_comb begin
    if (armed_q && watched_request) begin
      assert (watched_open_q && !watched_taken_q);
    end
  end

  // --------------------------------------------------------------------------
  // Cover
  // --------------------------------------------------------------------------
  // The watched transfer taken after a core reset, and one cut short by a
  // core reset
  logic core_reset_seen_q = 1'b0;
  logic reset_in_watched_q = 1'b0;

  always @($global_clock) begin
    if (armed_q && !core_rst_n) begin
      core_reset_seen_q <= 1'b1;
    end
    if (watched_open_q && !core_reset_n) begin
      reset_in_watched_q <= 1'b1;
    end
  end

  always_comb begin
    if (armed_q) begin
      cover (watched_request && core_reset_seen_q);
      cover (apb_rise && watched_open_q && apb_pready && apb_pslverr && reset_in_watched_q);
    end
  end

endmodule
