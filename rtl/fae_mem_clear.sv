// ============================================================================
// fae_mem_clear.sv: zero sweeps of a lane's macros
// ============================================================================

module fae_mem_clear
  import fae_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         hold,
  input  logic [3:0]                   clear_start,

  output logic                         column_valid,
  output logic [DEEP_ADDR_BITS-1:0]    column_addr,
  input  logic                         column_accept,

  output logic                         retry_valid,
  output logic [HIST_ADDR_BITS:0]      retry_addr,
  input  logic                         retry_accept,

  output logic                         error_valid,
  output logic [HIST_ADDR_BITS-1:0]    error_addr,
  input  logic                         error_accept,

  output logic                         log_valid,
  output logic [HIST_ADDR_BITS-1:0]    log_addr,
  input  logic                         log_accept,

  output logic [3:0]                   group_running,
  output logic                         lane_ready
);

  // Reset starts every sweep, the fail log's included, and the lane stays
  // held until all of them have ended. MBIST ends with its own zero pass, so
  // a hold stops every sweep and releases the lane.
  logic                           column_run_q;
  logic                           bank0_run_q;
  logic                           bank1_run_q;
  logic                           error_run_q;
  logic                           log_run_q;
  logic                           after_reset_q;
  logic [DEEP_ADDR_BITS-1:0]      column_count_q;
  logic [HIST_ADDR_BITS-1:0]      bank0_count_q;
  logic [HIST_ADDR_BITS-1:0]      bank1_count_q;
  logic [HIST_ADDR_BITS-1:0]      error_count_q;
  logic [HIST_ADDR_BITS-1:0]      log_count_q;
  logic                           bank0_accept;
  logic                           bank1_accept;

  assign bank0_accept = retry_accept && bank0_run_q;
  assign bank1_accept = retry_accept && !bank0_run_q;

  // ==========================================================================
  // Sweeps
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_run_q   <= 1'b1;
      bank0_run_q    <= 1'b1;
      bank1_run_q    <= 1'b1;
      error_run_q    <= 1'b1;
      log_run_q      <= 1'b1;
      column_count_q <= '0;
      bank0_count_q  <= '0;
      bank1_count_q  <= '0;
      error_count_q  <= '0;
      log_count_q    <= '0;
    end else if (hold) begin
      column_run_q   <= 1'b0;
      bank0_run_q    <= 1'b0;
      bank1_run_q    <= 1'b0;
      error_run_q    <= 1'b0;
      log_run_q      <= 1'b0;
    end else begin
      if (clear_start[KIND_COLUMN] && !column_run_q) begin
        column_run_q   <= 1'b1;
        column_count_q <= '0;
      end else if (column_accept) begin
        column_run_q   <= ~(&column_count_q);
        column_count_q <= column_count_q + 1'b1;
      end

      if (clear_start[KIND_RETRY0] && !bank0_run_q) begin
        bank0_run_q   <= 1'b1;
        bank0_count_q <= '0;
      end else if (bank0_accept) begin
        bank0_run_q   <= ~(&bank0_count_q);
        bank0_count_q <= bank0_count_q + 1'b1;
      end

      if (clear_start[KIND_RETRY1] && !bank1_run_q) begin
        bank1_run_q   <= 1'b1;
        bank1_count_q <= '0;
      end else if (bank1_accept) begin
        bank1_run_q   <= ~(&bank1_count_q);
        bank1_count_q <= bank1_count_q + 1'b1;
      end

      if (clear_start[KIND_ERROR] && !error_run_q) begin
        error_run_q   <= 1'b1;
        error_count_q <= '0;
      end else if (error_accept) begin
        error_run_q   <= ~(&error_count_q);
        error_count_q <= error_count_q + 1'b1;
      end

      if (log_accept) begin
        log_run_q   <= ~(&log_count_q);
        log_count_q <= log_count_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_reset_q <= 1'b1;
    end else if (hold) begin
      after_reset_q <= 1'b0;
    end else if (!column_run_q && !bank0_run_q && !bank1_run_q && !error_run_q && !log_run_q) begin
      after_reset_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================
  assign column_valid  = column_run_q;
  assign column_addr   = column_count_q;
  assign retry_valid   = bank0_run_q || bank1_run_q;
  assign retry_addr    = bank0_run_q ? {1'b0, bank0_count_q} : {1'b1, bank1_count_q};
  assign error_valid   = error_run_q;
  assign error_addr    = error_count_q;
  assign log_valid     = log_run_q;
  assign log_addr      = log_count_q;

  assign group_running = {error_run_q, bank1_run_q, bank0_run_q, column_run_q};
  assign lane_ready    = !after_reset_q;

endmodule
