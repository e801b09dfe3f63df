// ============================================================================
// fae_retry_hist_gate_check.sv: retry-histogram gate occupancy assertions
// ============================================================================

`timescale 1ns/1ps

module fae_retry_hist_gate_check (
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       scan_en,
  input  logic       reset_n,
  input  logic       hold,
  input  logic       mbist_active,

  input  logic       event_valid,
  input  logic       clear_valid,
  input  logic       access_request,

  input  logic [2:0] queue_count,
  input  logic       access_pending,
  input  logic       macro_valid,
  input  logic       accumulate_valid,
  input  logic       write_valid,
  input  logic       access_done,
  input  logic       bank0_enable,
  input  logic       bank1_enable
);

  logic    armed;
  logic    released;
  logic    gate_open;
  realtime edge_time;

  fae_gate_monitor #(
    .KIND ("retry_hist")
  ) u_monitor (
    .clk       (clk),
    .gated_clk (gated_clk),
    .scan_en   (scan_en),
    .reset_n   (reset_n),
    .armed     (armed),
    .released  (released),
    .gate_open (gate_open),
    .edge_time (edge_time)
  );

  // Each rising edge is judged one edge later, against the work sampled at it
  property open_for(work);
    @(posedge clk) $past(armed && !scan_en && work) |-> gate_open;
  endproperty

  // ==========================================================================
  // Domain: reset, MBIST hold and MBIST access
  // ==========================================================================
  a_reset:        assert property (open_for(!reset_n))     else u_monitor.closed_on("reset");
  a_hold:         assert property (open_for(hold))         else u_monitor.closed_on("hold");
  a_mbist_active: assert property (open_for(mbist_active)) else u_monitor.closed_on("mbist_active");

  // ==========================================================================
  // Inputs arriving
  // ==========================================================================
  a_event:        assert property (open_for(event_valid))    else u_monitor.closed_on("an event arriving");
  a_clear:        assert property (open_for(clear_valid))    else u_monitor.closed_on("a clear request");
  a_request:      assert property (open_for(access_request)) else u_monitor.closed_on("a register request arriving");

  // ==========================================================================
  // Work held in the unit
  // ==========================================================================
  a_queue:        assert property (open_for(queue_count != 3'd0)) else u_monitor.closed_on("a queued event");
  a_pending:      assert property (open_for(access_pending))      else u_monitor.closed_on("a pending register access");
  a_macro:        assert property (open_for(macro_valid))         else u_monitor.closed_on("a valid macro stage");
  a_accumulate:   assert property (open_for(accumulate_valid))    else u_monitor.closed_on("a valid accumulate stage");
  a_write:        assert property (open_for(write_valid))         else u_monitor.closed_on("a valid write stage");
  a_response:     assert property (open_for(access_done))         else u_monitor.closed_on("a register response");
  a_bank0:        assert property (open_for(bank0_enable))        else u_monitor.closed_on("a bank 0 read or write");
  a_bank1:        assert property (open_for(bank1_enable))        else u_monitor.closed_on("a bank 1 read or write");

  // ==========================================================================
  // Known state
  // ==========================================================================
  // An unknown gate or work bit would make every check above vacuous
  a_gate_known:   assert property (@(posedge clk) $past(armed && !scan_en) |-> !$isunknown(gate_open))
    else u_monitor.unknown("gate");

  a_work_known:   assert property (@(posedge clk) $past(released) |-> !$isunknown($past(
      {reset_n, hold, mbist_active, event_valid, clear_valid, access_request, queue_count, access_pending,
       macro_valid, accumulate_valid, write_valid, access_done, bank0_enable, bank1_enable})))
    else u_monitor.unknown("work");

endmodule
