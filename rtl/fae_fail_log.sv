// ============================================================================
// fae_fail_log.sv: fail record FIFO on the 256x64
// ============================================================================

module fae_fail_log
  import fae_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         hold,
  input  logic                         log_flush,
  input  logic                         counter_clear,

  input  logic                         record_valid,
  input  logic [RECORD_BITS-1:0]       record,

  output logic                         head_valid,
  output logic [RECORD_BITS-1:0]       head_record,
  input  logic                         head_pop,

  input  logic                         clear_valid,
  input  logic [HIST_ADDR_BITS-1:0]    clear_addr,
  output logic                         clear_accept,

  input  logic                         access_request,
  input  logic [HIST_ADDR_BITS-1:0]    access_addr,
  output logic                         access_done,
  output logic [63:0]                  access_rdata,

  output logic [LOG_COUNT_BITS-1:0]    log_count,
  output logic [COUNTER_BITS-1:0]      log_drop,

  input  logic                         mbist_active,
  input  logic                         mbist_ce,
  input  logic                         mbist_we,
  input  logic [SHALLOW_ADDR_BITS-1:0] mbist_addr,
  input  logic [RECORD_BITS-1:0]       mbist_wdata,
  output logic [RECORD_BITS-1:0]       macro_rdata
);

  // ==========================================================================
  // Port schedule
  // ==========================================================================
  // One access a cycle: a record write first, then a drain read, a clear
  // write and a register read. A record counts against the 256 until it
  // leaves the lane for the record stream, so the macro never overflows.
  // Emptying the log resets the pointers over whatever the port does in
  // that cycle.
  logic [HIST_ADDR_BITS-1:0]      write_pointer_q;
  logic [HIST_ADDR_BITS-1:0]      read_pointer_q;
  logic [LOG_COUNT_BITS-1:0]      stored_q;
  logic                           drain_read1_q;
  logic                           drain_read2_q;
  logic                           access_pending_q;
  logic [HIST_ADDR_BITS-1:0]      access_addr_q;
  logic                           access_read1_q;
  logic                           access_read2_q;

  logic                           empty_log;
  logic                           full;
  logic                           do_write;
  logic                           do_drop;
  logic                           do_drain;
  logic                           do_clear;
  logic                           do_access;

  assign empty_log = hold || log_flush;
  assign full      = log_count[LOG_COUNT_BITS-1];
  assign do_write  = record_valid && !full;
  assign do_drop   = record_valid && full && !empty_log;
  assign do_drain  = !do_write && (stored_q != '0) && !head_valid && !drain_read1_q && !drain_read2_q;
  assign do_clear  = !do_write && !do_drain && clear_valid;
  assign do_access = !do_write && !do_drain && !clear_valid && access_pending_q;

  assign clear_accept = do_clear;

  logic [HIST_ADDR_BITS-1:0]      port_addr;

  always_comb begin
    if (do_write) begin
      port_addr = write_pointer_q;
    end else if (do_drain) begin
      port_addr = read_pointer_q;
    end else if (do_clear) begin
      port_addr = clear_addr;
    end else begin
      port_addr = access_addr_q;
    end
  end

  fae_sram_256x64 u_sram (
    .clk          (clk),
    .mbist_active (mbist_active),
    .func_ce      (do_write || do_drain || do_clear || do_access),
    .func_we      (do_write || do_clear),
    .func_addr    (port_addr),
    .func_wdata   (do_write ? record : '0),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .rdata        (macro_rdata)
  );

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n || empty_log) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stored_q        <= '0;
      log_count       <= '0;
      drain_read1_q   <= 1'b0;
      drain_read2_q   <= 1'b0;
      head_valid      <= 1'b0;
    end else begin
      if (do_write) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (do_drain) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      stored_q      <= stored_q + LOG_COUNT_BITS'(do_write) - LOG_COUNT_BITS'(do_drain);
      log_count     <= log_count + LOG_COUNT_BITS'(do_write) - LOG_COUNT_BITS'(head_pop);
      drain_read1_q <= do_drain;
      drain_read2_q <= drain_read1_q;
      if (drain_read2_q) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read2_q) begin
      head_record <= macro_rdata;
    end
  end

  // ==========================================================================
  // Dropped records
  // ==========================================================================
  logic                           overflow_q;
  logic [DROP_BITS-1:0]           drop_count_q;

  always_ff @(posedge clk) begin
    if (!reset_n || counter_clear) begin
      overflow_q   <= 1'b0;
      drop_count_q <= '0;
    end else if (do_drop) begin
      overflow_q <= 1'b1;
      if (!(&drop_count_q)) begin
        drop_count_q <= drop_count_q + 1'b1;
      end
    end
  end

  assign log_drop = {overflow_q, {(COUNTER_BITS-1-DROP_BITS){1'b0}}, drop_count_q};

  // ==========================================================================
  // Register read
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      access_pending_q <= 1'b0;
      access_read1_q   <= 1'b0;
      access_read2_q   <= 1'b0;
      access_done      <= 1'b0;
    end else begin
      if (access_request) begin
        access_pending_q <= 1'b1;
      end else if (do_access) begin
        access_pending_q <= 1'b0;
      end
      access_read1_q <= do_access;
      access_read2_q <= access_read1_q;
      access_done    <= access_read2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access_request) begin
      access_addr_q <= access_addr;
    end
    if (access_read2_q) begin
      access_rdata <= macro_rdata;
    end
  end

endmodule
