// ============================================================================
// fae_fail_log_gate_check.sv: fail-log gate occupancy assertions
// ============================================================================

`timescale 1ns/1ps

module fae_fail_log_gate_check (
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       scan_en,
  input  logic       reset_n,
  input  logic       hold,
  input  logic       mbist_active,

  input  logic       record_valid,
  input  logic       log_flush,
  input  logic       counter_clear,
  input  logic       clear_valid,
  input  logic       access_request,
  input  logic       head_pop,

  input  logic [8:0] log_count,
  input  logic       drain_read1,
  input  logic       drain_read2,
  input  logic       head_valid,
  input  logic       access_pending,
  input  logic       access_read1,
  input  logic       access_read2,
  input  logic       access_done,
  input  logic       macro_enable
);

  logic    armed;
  logic    released;
  logic    gate_open;
  realtime edge_time;

  fae_gate_monitor #(
    .KIND ("fail_log")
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
  a_record:       assert property (open_for(record_valid))   else u_monitor.closed_on("a record arriving");
  a_flush:        assert property (open_for(log_flush))      else u_monitor.closed_on("a log flush");
  a_counter:      assert property (open_for(counter_clear))  else u_monitor.closed_on("a counter clear");
  a_clear:        assert property (open_for(clear_valid))    else u_monitor.closed_on("a clear request");
  a_request:      assert property (open_for(access_request)) else u_monitor.closed_on("a register request arriving");
  a_pop:          assert property (open_for(head_pop))       else u_monitor.closed_on("a pop of the head record");

  // ==========================================================================
  // Work held in the unit
  // ==========================================================================
  // A record counts until the record stream takes it from the head register
  a_records:      assert property (open_for(log_count != 9'd0)) else u_monitor.closed_on("a record in the lane");
  a_drain1:       assert property (open_for(drain_read1))       else u_monitor.closed_on("a drain read at the macro");
  a_drain2:       assert property (open_for(drain_read2))       else u_monitor.closed_on("a drain read at the wrapper");
  a_head:         assert property (open_for(head_valid))        else u_monitor.closed_on("a record in the head register");
  a_pending:      assert property (open_for(access_pending))    else u_monitor.closed_on("a pending register access");
  a_read1:        assert property (open_for(access_read1))      else u_monitor.closed_on("a register read at the macro");
  a_read2:        assert property (open_for(access_read2))      else u_monitor.closed_on("a register read at the wrapper");
  a_response:     assert property (open_for(access_done))       else u_monitor.closed_on("a register response");
  a_port:         assert property (open_for(macro_enable))      else u_monitor.closed_on("a macro read or write");

  // ==========================================================================
  // Known state
  // ==========================================================================
  // An unknown gate or work bit would make every check above vacuous
  a_gate_known:   assert property (@(posedge clk) $past(armed && !scan_en) |-> !$isunknown(gate_open))
    else u_monitor.unknown("gate");

  a_work_known:   assert property (@(posedge clk) $past(released) |-> !$isunknown($past(
      {reset_n, hold, mbist_active, record_valid, log_flush, counter_clear, clear_valid, access_request,
       head_pop, log_count, drain_read1, drain_read2, head_valid, access_pending, access_read1, access_read2,
       access_done, macro_enable})))
    else u_monitor.unknown("work");

endmodule
