// ============================================================================
// fae_mbist_gate_check.sv: MBIST engine gate occupancy assertions
// ============================================================================

`timescale 1ns/1ps

module fae_mbist_gate_check (
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       scan_en,
  input  logic       reset_n,

  input  logic       start,
  input  logic       busy,
  input  logic       mbist_active,

  input  logic       running,
  input  logic       issuing,
  input  logic [4:0] deep_compare_reads,
  input  logic [4:0] shallow_compare_reads,
  input  logic       clear_results
);

  logic    armed;
  logic    released;
  logic    gate_open;
  realtime edge_time;

  fae_gate_monitor #(
    .KIND ("mbist")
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
  // Run control
  // ==========================================================================
  a_reset:        assert property (open_for(!reset_n))     else u_monitor.closed_on("reset");
  a_start:        assert property (open_for(start))        else u_monitor.closed_on("a start arriving");
  a_busy:         assert property (open_for(busy))         else u_monitor.closed_on("busy");
  a_mbist_active: assert property (open_for(mbist_active)) else u_monitor.closed_on("mbist_active");

  // ==========================================================================
  // Work held in the engine
  // ==========================================================================
  a_running:      assert property (open_for(running))       else u_monitor.closed_on("a march running");
  a_issuing:      assert property (open_for(issuing))       else u_monitor.closed_on("an operation for the wrappers");
  a_clear:        assert property (open_for(clear_results)) else u_monitor.closed_on("a clear of the results");

  a_compare:      assert property (open_for(deep_compare_reads != 5'd0 || shallow_compare_reads != 5'd0))
    else u_monitor.closed_on("a read in the compare pipeline");

  // A read that leaves the last check stage sets its fail flag, which the
  // result takes one edge later
  a_fail_flag:    assert property (@(posedge clk) $past(armed && !scan_en)
                                   && $past(deep_compare_reads[4] || shallow_compare_reads[4], 2) |-> gate_open)
    else u_monitor.closed_on("a fail flag on its way to the result");

  // ==========================================================================
  // Known state
  // ==========================================================================
  // An unknown gate or work bit would make every check above vacuous
  a_gate_known:   assert property (@(posedge clk) $past(armed && !scan_en) |-> !$isunknown(gate_open))
    else u_monitor.unknown("gate");

  a_work_known:   assert property (@(posedge clk) $past(released) |-> !$isunknown($past(
      {reset_n, start, busy, mbist_active, running, issuing, deep_compare_reads, shallow_compare_reads,
       clear_results})))
    else u_monitor.unknown("work");

endmodule
