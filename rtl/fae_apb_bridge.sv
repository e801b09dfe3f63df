// ============================================================================
// fae_apb_bridge.sv: APB slave with a handshake into core_clk
// ============================================================================

module fae_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  // The request and acknowledge form a four-phase handshake. Each side also
  // watches the raw reset of the other domain through its own synchronizer.

  // --------------------------------------------------------------------------
  // Reset of the other domain
  // --------------------------------------------------------------------------
  logic core_up;
  logic apb_up;

  fae_reset_sync u_core_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_up)
  );

  fae_reset_sync u_apb_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_up)
  );

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state_q;
  logic        request_q;
  logic        held_write_q;
  logic [15:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic [3:0]  held_strb_q;
  logic        acknowledge_q;
  logic        acknowledge_sync;
  logic [31:0] response_rdata_q;
  logic        response_error_q;
  logic        launch;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  fae_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // A new request waits until the previous acknowledge has fallen
  assign launch = apb_reset_n && apb_state_q == APB_IDLE && apb_psel && core_up && !acknowledge_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_state_q <= APB_IDLE;
      request_q   <= 1'b0;
      pready_q    <= 1'b0;
      pslverr_q   <= 1'b0;
      prdata_q    <= '0;
    end else begin
      case (apb_state_q)
        APB_IDLE: begin
          if (apb_psel && !core_up) begin
            pready_q    <= 1'b1;
            pslverr_q   <= 1'b1;
            apb_state_q <= APB_DONE;
          end else if (launch) begin
            request_q   <= 1'b1;
            apb_state_q <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (!core_up) begin
            request_q   <= 1'b0;
            pready_q    <= 1'b1;
            pslverr_q   <= 1'b1;
            apb_state_q <= APB_DONE;
          end else if (acknowledge_sync) begin
            request_q   <= 1'b0;
            pready_q    <= 1'b1;
            pslverr_q   <= response_error_q;
            prdata_q    <= (held_write_q || response_error_q) ? '0 : response_rdata_q;
            apb_state_q <= APB_DONE;
          end
        end

        default: begin
          pready_q    <= 1'b0;
          pslverr_q   <= 1'b0;
          prdata_q    <= '0;
          apb_state_q <= APB_IDLE;
        end
      endcase
    end
  end

  // The held request has no reset. A bridge reset must never change it while
  // the core may still be taking it in.
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      held_write_q <= apb_pwrite;
      held_addr_q  <= apb_paddr;
      held_wdata_q <= apb_pwdata;
      held_strb_q  <= apb_pstrb;
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  logic        request_sync;
  logic        accept;
  logic        busy_q;
  logic        abandoned_q;
  logic        req_valid_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic [3:0]  req_strb_q;

  fae_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  assign accept = request_sync && !acknowledge_q && !busy_q && apb_up;

  // A request whose APB side is reset while the register block works on it
  // is marked abandoned and gets no acknowledge, so its late response can
  // never complete a newer transfer.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      req_valid_q   <= 1'b0;
      busy_q        <= 1'b0;
      abandoned_q   <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      req_valid_q <= accept;

      if (accept) begin
        busy_q      <= 1'b1;
        abandoned_q <= 1'b0;
      end else begin
        if (rsp_valid) begin
          busy_q <= 1'b0;
        end
        if (busy_q && !apb_up) begin
          abandoned_q <= 1'b1;
        end
      end

      if (busy_q && rsp_valid && !abandoned_q && apb_up) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Request fields, taken once the request is seen
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      req_write_q <= 1'b0;
      req_addr_q  <= '0;
      req_wdata_q <= '0;
      req_strb_q  <= '0;
    end else if (accept) begin
      req_write_q <= held_write_q;
      req_addr_q  <= held_addr_q;
      req_wdata_q <= held_wdata_q;
      req_strb_q  <= held_strb_q;
    end
  end

  // Response fields, held until the next response. Like the held request
  // they have no reset, because the APB side may be taking them in.
  always_ff @(posedge core_clk) begin
    if (busy_q && rsp_valid) begin
      response_rdata_q <= rsp_rdata;
      response_error_q <= rsp_error;
    end
  end

  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr  = req_addr_q;
  assign req_wdata = req_wdata_q;
  assign req_strb  = req_strb_q;

endmodule
