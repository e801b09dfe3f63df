// ============================================================================
// fae_apb_request_check.sv: proof harness of the APB bridge requests
// ============================================================================

module fae_apb_request_check (
  input logic        apb_clk,
  input logic        core_clk,
  input logic        apb_rst_n,
  input logic        core_rst_n,
  input logic        transfer_request,
  input logic        watch_request,
  input logic        transfer_write,
  input logic [14:0] transfer_addr,
  input logic [31:0] transfer_wdata,
  input logic [3:0]  transfer_strb,
  input logic        rsp_valid,
  input logic [31:0] rsp_rdata,
  input logic        rsp_error
);

  // --------------------------------------------------------------------------
  // Resets as at the top level
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic apb_reset_n;

  fae_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  fae_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (1'b0),
    .rst_out_n (apb_reset_n)
  );

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  // One transfer at a time, held until PREADY. The transfer that the solver
  // chooses to watch is the only one with address bit 0 set.
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [15:0] paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;
  logic        watch_chosen_q;
  logic        watched_open_q;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        transfer_start;
  logic        watch_start;

  assign transfer_start = (!psel_q || apb_pready) && transfer_request;
  assign watch_start    = transfer_start && watch_request && !watch_chosen_q;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      psel_q         <= 1'b0;
      penable_q      <= 1'b0;
      watch_chosen_q <= 1'b0;
      watched_open_q <= 1'b0;
    end else begin
      if (!psel_q || apb_pready) begin
        psel_q    <= transfer_request;
        penable_q <= 1'b0;
        pwrite_q  <= transfer_write;
        paddr_q   <= {transfer_addr, watch_start};
        pwdata_q  <= transfer_wdata;
        pstrb_q   <= transfer_strb;
      end else begin
        penable_q <= 1'b1;
      end

      if (watch_start) begin
        watch_chosen_q <= 1'b1;
        watched_open_q <= 1'b1;
      end else if (psel_q && apb_pready) begin
        watched_open_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bridge
  // --------------------------------------------------------------------------
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;

  fae_apb_bridge u_apb_bridge (
    .apb_clk      (apb_clk),
    .apb_reset_n  (apb_reset_n),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .apb_rst_n    (apb_rst_n),
    .core_rst_n   (core_rst_n),
    .test_mode    (1'b0),
    .apb_psel     (psel_q),
    .apb_penable  (penable_q),
    .apb_pwrite   (pwrite_q),
    .apb_paddr    (paddr_q),
    .apb_pwdata   (pwdata_q),
    .apb_pstrb    (pstrb_q),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_strb     (req_strb),
    .rsp_valid    (rsp_valid),
    .rsp_rdata    (rsp_rdata),
    .rsp_error    (rsp_error)
  );

  // --------------------------------------------------------------------------
  // Environment and properties on the solver's step
  // --------------------------------------------------------------------------
  fae_apb_request_properties u_properties (
    .apb_clk        (apb_clk),
    .core_clk       (core_clk),
    .apb_rst_n      (apb_rst_n),
    .core_rst_n     (core_rst_n),
    .core_reset_n   (core_reset_n),
    .req_valid      (req_valid),
    .req_watched    (req_addr[0]),
    .watched_open_q (watched_open_q),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

endmodule
