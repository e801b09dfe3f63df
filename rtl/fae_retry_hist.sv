// ============================================================================
// fae_retry_hist.sv: read-retry histogram on two ping-pong 256x64 banks
// ============================================================================

module fae_retry_hist
  import fae_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         hold,

  input  logic                         event_valid,
  input  logic                         event_bank,
  input  logic [HIST_ADDR_BITS-1:0]    event_entry,
  input  logic [ERROR_BITS-1:0]        event_rise,
  input  logic [ERROR_BITS-1:0]        event_fall,

  input  logic                         clear_valid,
  input  logic [HIST_ADDR_BITS:0]      clear_addr,
  output logic                         clear_accept,

  input  logic                         access_request,
  input  logic                         access_write,
  input  logic [HIST_ADDR_BITS:0]      access_addr,
  input  logic [63:0]                  access_wdata,
  output logic                         access_done,
  output logic [63:0]                  access_rdata,

  input  logic                         mbist_active,
  input  logic                         mbist_ce,
  input  logic                         mbist_we,
  input  logic [SHALLOW_ADDR_BITS-1:0] mbist_addr,
  input  logic [63:0]                  mbist_wdata,
  output logic [63:0]                  bank0_rdata,
  output logic [63:0]                  bank1_rdata
);

  // The bank bit is the top bit of every address in this pipeline, so it
  // takes part in the forwarding compare.
  localparam int ADDR_BITS   = HIST_ADDR_BITS + 1;
  localparam int QUEUE_DEPTH = 4;
  localparam int EVENT_BITS  = ADDR_BITS + 2 * ERROR_BITS;
  localparam int WORD_BITS   = 2 * HIST_BITS;

  // ==========================================================================
  // Event queue
  // ==========================================================================
  logic [EVENT_BITS-1:0]          queue_q [QUEUE_DEPTH];
  logic [1:0]                     queue_head_q;
  logic [1:0]                     queue_tail_q;
  logic [2:0]                     queue_count_q;
  logic                           queue_empty;
  logic                           queue_push;
  logic                           queue_pop;
  logic [EVENT_BITS-1:0]          queue_head;

  assign queue_empty = (queue_count_q == 3'd0);
  assign queue_push  = event_valid && ((queue_count_q != 3'(QUEUE_DEPTH)) || queue_pop);
  assign queue_head  = queue_q[queue_head_q];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_q[queue_tail_q] <= {event_bank, event_entry, event_fall, event_rise};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 1'b1;
      end
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // ==========================================================================
  // Register access request
  // ==========================================================================
  logic                           access_pending_q;
  logic                           access_write_q;
  logic [ADDR_BITS-1:0]           access_addr_q;
  logic [WORD_BITS-1:0]           access_wdata_q;
  logic                           issue_access;

  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      access_pending_q <= 1'b0;
    end else if (access_request) begin
      access_pending_q <= 1'b1;
    end else if (issue_access) begin
      access_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_request) begin
      access_write_q <= access_write;
      access_addr_q  <= access_addr;
      access_wdata_q <= access_wdata;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  // A read may not take the cycle in which an earlier operation writes, and
  // no write-only operation is issued while an update waits for its slot. A
  // hold empties the stages behind the issue, and the macros then listen to
  // MBIST.
  logic                           w_valid_q;
  logic                           w_writes_q;
  logic [ADDR_BITS-1:0]           w_addr_q;
  logic [WORD_BITS-1:0]           w_data_q;
  logic                           write_due;
  logic                           issue_update;
  logic                           issue_clear;
  logic                           issue_read;
  logic                           issue_valid;
  op_kind_t                       issue_kind;
  logic [ADDR_BITS-1:0]           issue_addr;
  logic [WORD_BITS-1:0]           issue_data;

  assign write_due    = w_valid_q && w_writes_q;
  assign issue_update = !queue_empty && !write_due;
  assign issue_clear  = queue_empty && clear_valid;
  assign issue_access = queue_empty && !clear_valid && access_pending_q
                        && (access_write_q || !write_due);
  assign issue_read   = issue_update || (issue_access && !access_write_q);
  assign issue_valid  = issue_update || issue_clear || issue_access;
  assign queue_pop    = issue_update;
  assign clear_accept = issue_clear;

  always_comb begin
    issue_kind = OP_UPDATE;
    issue_addr = queue_head[EVENT_BITS-1:2*ERROR_BITS];
    issue_data = {{(HIST_BITS-ERROR_BITS){1'b0}}, queue_head[2*ERROR_BITS-1:ERROR_BITS],
                  {(HIST_BITS-ERROR_BITS){1'b0}}, queue_head[ERROR_BITS-1:0]};
    if (issue_clear) begin
      issue_kind = OP_CLEAR;
      issue_addr = clear_addr;
      issue_data = '0;
    end else if (issue_access) begin
      issue_kind = access_write_q ? OP_WRITE : OP_READ;
      issue_addr = access_addr_q;
      issue_data = access_write_q ? access_wdata_q : '0;
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================
  logic [ADDR_BITS-1:0]           port_addr;

  assign port_addr = write_due ? w_addr_q : issue_addr;

  fae_sram_256x64 u_sram_bank0 (
    .clk          (clk),
    .mbist_active (mbist_active),
    .func_ce      ((issue_read || write_due) && !port_addr[ADDR_BITS-1]),
    .func_we      (write_due),
    .func_addr    (port_addr[HIST_ADDR_BITS-1:0]),
    .func_wdata   (w_data_q),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .rdata        (bank0_rdata)
  );

  fae_sram_256x64 u_sram_bank1 (
    .clk          (clk),
    .mbist_active (mbist_active),
    .func_ce      ((issue_read || write_due) && port_addr[ADDR_BITS-1]),
    .func_we      (write_due),
    .func_addr    (port_addr[HIST_ADDR_BITS-1:0]),
    .func_wdata   (w_data_q),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .rdata        (bank1_rdata)
  );

  // ==========================================================================
  // Macro access stage
  // ==========================================================================
  logic                           m_valid_q;
  op_kind_t                       m_kind_q;
  logic [ADDR_BITS-1:0]           m_addr_q;
  logic [WORD_BITS-1:0]           m_data_q;
  logic                           m_reads;

  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      m_valid_q <= 1'b0;
    end else begin
      m_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    m_kind_q <= issue_kind;
    m_addr_q <= issue_addr;
    m_data_q <= issue_data;
  end

  assign m_reads = (m_kind_q == OP_UPDATE) || (m_kind_q == OP_READ);

  // ==========================================================================
  // Accumulate stage
  // ==========================================================================
  // The operand select is one-hot and taken one stage early: the newest
  // value in flight (write stage, then the register behind it) or the bank
  // that was read.
  logic                           a_valid_q;
  op_kind_t                       a_kind_q;
  logic [ADDR_BITS-1:0]           a_addr_q;
  logic [WORD_BITS-1:0]           a_data_q;
  logic                           a_writes;
  logic                           a_select_w_q;
  logic                           a_select_p_q;
  logic                           a_select_bank0_q;
  logic                           a_select_bank1_q;
  logic [WORD_BITS-1:0]           p_data_q;
  logic                           forward_w;
  logic                           forward_p;

  assign a_writes  = (a_kind_q != OP_READ);
  assign forward_w = m_reads && a_valid_q && a_writes && (a_addr_q == m_addr_q);
  assign forward_p = m_reads && write_due && (w_addr_q == m_addr_q);

  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= m_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    a_kind_q         <= m_kind_q;
    a_addr_q         <= m_addr_q;
    a_data_q         <= m_data_q;
    a_select_w_q     <= forward_w;
    a_select_p_q     <= forward_p && !forward_w;
    a_select_bank0_q <= m_reads && !forward_w && !forward_p && !m_addr_q[ADDR_BITS-1];
    a_select_bank1_q <= m_reads && !forward_w && !forward_p && m_addr_q[ADDR_BITS-1];
  end

  // Every operation takes the saturating add. A write or a clear selects no
  // operand and adds its own data (zero for a clear), and a read adds zero.
  logic [WORD_BITS-1:0]           a_base;
  logic [WORD_BITS-1:0]           a_result;

  assign a_base = ({WORD_BITS{a_select_w_q}} & w_data_q)
                | ({WORD_BITS{a_select_p_q}} & p_data_q)
                | ({WORD_BITS{a_select_bank0_q}} & bank0_rdata)
                | ({WORD_BITS{a_select_bank1_q}} & bank1_rdata);

  assign a_result = {add_saturate32(a_base[WORD_BITS-1:HIST_BITS], a_data_q[WORD_BITS-1:HIST_BITS]),
                     add_saturate32(a_base[HIST_BITS-1:0], a_data_q[HIST_BITS-1:0])};

  // ==========================================================================
  // Write stage and forwarding register
  // ==========================================================================
  op_kind_t                       w_kind_q;

  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    w_writes_q <= a_writes;
    w_kind_q   <= a_kind_q;
    w_addr_q   <= a_addr_q;
    w_data_q   <= a_result;
    p_data_q   <= w_data_q;
  end

  // ==========================================================================
  // Register access response
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n || hold) begin
      access_done <= 1'b0;
    end else begin
      access_done <= w_valid_q && ((w_kind_q == OP_READ) || (w_kind_q == OP_WRITE));
    end
  end

  always_ff @(posedge clk) begin
    access_rdata <= w_data_q;
  end

endmodule
