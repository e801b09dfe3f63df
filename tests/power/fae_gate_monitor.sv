// ============================================================================
// fae_gate_monitor.sv: clock gate state and closed-edge count
// ============================================================================

`timescale 1ns/1ps

module fae_gate_monitor #(
  parameter string KIND         = "unit",
  parameter int    REPORT_LIMIT = 8
) (
  input  logic    clk,
  input  logic    gated_clk,
  input  logic    scan_en,
  input  logic    reset_n,

  output logic    armed,
  output logic    released,
  output logic    gate_open,
  output realtime edge_time
);

  logic    gate_rose;
  logic    scan_at_edge;
  realtime rise_time;
  int      checked_edges;
  int      closed_edges;
  int      failures;
  string   unit;

  initial begin
    armed         = 1'b0;
    released      = 1'b0;
    gate_open     = 1'b1;
    gate_rose     = 1'b0;
    scan_at_edge  = 1'b0;
    edge_time     = 0.0;
    rise_time     = 0.0;
    checked_edges = 0;
    closed_edges  = 0;
    failures      = 0;
  end

  // ==========================================================================
  // Gate state of each rising edge
  // ==========================================================================
  // The gated clock is read in the high phase, where it shows what the gate
  // latched at the rising edge, and an unknown gate reads as X. The outputs
  // change only at the falling edge, so the next rising edge samples them
  // without a race.
  always @(posedge clk) begin
    rise_time    = $realtime;
    scan_at_edge = $sampled(scan_en);
  end

  always @(posedge gated_clk) gate_rose = gated_clk;

  always @(negedge clk) begin
    if (armed && !scan_at_edge) begin
      checked_edges++;
      if (gate_rose === 1'b0) closed_edges++;
    end
    gate_open = gate_rose;
    gate_rose = 1'b0;
    edge_time = rise_time;

    // Checking starts with the domain's first reset, so power-up X is left out
    if (reset_n === 1'b0) armed = 1'b1;
    if (armed && reset_n === 1'b1) released = 1'b1;
  end

  // ==========================================================================
  // Unit, failures and count
  // ==========================================================================
  // The unit is the scope above the checker that holds this monitor
  initial begin
    unit = $sformatf("%m");
    for (int dots = 0, i = unit.len() - 1; i > 0 && dots < 2; i--) begin
      if (unit[i] == ".") begin
        dots++;
        if (dots == 2) unit = unit.substr(0, i - 1);
      end
    end
  end

  // A gate that stays shut on work fails at every edge, so only the first
  // few failures of a unit are printed; all are counted
  function automatic void closed_on(string work);
    failures++;
    if (failures <= REPORT_LIMIT) $error("gate_check: %s gate closed at %t with %s", unit, edge_time, work);
  endfunction

  function automatic void unknown(string what);
    failures++;
    if (failures <= REPORT_LIMIT) $error("gate_check: %s %s unknown at %t", unit, what, edge_time);
  endfunction

  final begin
    $display("gate_check: count %s %s closed %0d of %0d edges, %0d failures", KIND, unit, closed_edges,
             checked_edges, failures);
  end

endmodule
