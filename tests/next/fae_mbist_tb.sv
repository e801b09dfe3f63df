// ============================================================================
// fae_mbist_tb.sv: unit testbench of the MBIST controller
// ============================================================================

`timescale 1ns/1ps

module fae_mbist_tb;

  import fae_pkg::*;

  localparam realtime PERIOD_NS       = 0.666;
  localparam int      RUN_LIMIT       = 30000;
  localparam int      WATCHDOG_CYCLES = 150000;

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic                     clk;
  logic                     reset_n;
  logic                     start;
  logic                     busy;
  logic                     done;
  logic                     failed;
  logic [MACROS-1:0]        macro_active;
  logic                     deep_ce;
  logic                     deep_we;
  logic [10:0]              deep_addr;
  logic [38:0]              deep_wdata;
  logic                     shallow_ce;
  logic                     shallow_we;
  logic [7:0]               shallow_addr;
  logic [63:0]              shallow_wdata;
  logic [MACROS-1:0][63:0]  macro_rdata;
  logic [MACROS-1:0][17:0]  result;

  fae_mbist u_mbist (
    .core_clk      (clk),
    .core_reset_n  (reset_n),
    .scan_en       (1'b0),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .failed        (failed),
    .macro_active  (macro_active),
    .deep_ce       (deep_ce),
    .deep_we       (deep_we),
    .deep_addr     (deep_addr),
    .deep_wdata    (deep_wdata),
    .shallow_ce    (shallow_ce),
    .shallow_we    (shallow_we),
    .shallow_addr  (shallow_addr),
    .shallow_wdata (shallow_wdata),
    .macro_rdata   (macro_rdata),
    .result        (result)
  );

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================
  longint cycle = 0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("watchdog: run not finished after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Macros behind their wrappers
  // ==========================================================================
  // A wrapper registers the operation, the macro acts at the next edge and
  // its read data is registered once more, so the data of an operation
  // issued in cycle t is on macro_rdata in cycle t+3. Each macro stores its
  // own width.
  logic                     deep_ce_q;
  logic                     deep_we_q;
  logic [10:0]              deep_addr_q;
  logic [38:0]              deep_wdata_q;
  logic                     shallow_ce_q;
  logic                     shallow_we_q;
  logic [7:0]               shallow_addr_q;
  logic [63:0]              shallow_wdata_q;
  logic [MACROS-1:0][63:0]  read_q;
  logic [38:0]              deep_memory [LANES][2048];
  logic [63:0]              shallow_memory [MACROS][256];

  function automatic logic [63:0] width_mask(int macro);
    case (macro % KINDS)
      KIND_COLUMN: return {25'd0, {39{1'b1}}};
      KIND_ERROR:  return {32'd0, {32{1'b1}}};
      default:     return '1;
    endcase
  endfunction

  always @(posedge clk) begin
    deep_ce_q       <= deep_ce;
    deep_we_q       <= deep_we;
    deep_addr_q     <= deep_addr;
    deep_wdata_q    <= deep_wdata;
    shallow_ce_q    <= shallow_ce;
    shallow_we_q    <= shallow_we;
    shallow_addr_q  <= shallow_addr;
    shallow_wdata_q <= shallow_wdata;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro % KINDS == KIND_COLUMN) begin
        if (deep_ce_q && deep_we_q) deep_memory[macro / KINDS][deep_addr_q] <= deep_wdata_q;
        else if (deep_ce_q) read_q[macro] <= {25'd0, deep_memory[macro / KINDS][deep_addr_q]};
      end else begin
        if (shallow_ce_q && shallow_we_q) shallow_memory[macro][shallow_addr_q] <= shallow_wdata_q & width_mask(macro);
        else if (shallow_ce_q) read_q[macro] <= shallow_memory[macro][shallow_addr_q];
      end
      macro_rdata[macro] <= read_q[macro];
    end
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 2048; entry++) deep_memory[lane][entry] = '0;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int entry = 0; entry < 256; entry++) shallow_memory[macro][entry] = '0;
    end
    read_q = '0;
    macro_rdata = '0;
  end

  // ==========================================================================
  // Checks in every cycle
  // ==========================================================================
  int  checks = 0;
  int  mismatches = 0;
  bit  checking = 1'b0;
  bit  reset_seen = 1'b0;
  bit  idle_after_reset = 1'b0;
  bit  previous_busy = 1'b0;
  bit  previous_done = 1'b0;
  bit  previous_operation = 1'b0;
  bit  run_complete = 1'b0;

  // The first 20 mismatches are printed, and the summary counts them all
  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 20) $display("[%0d] MISMATCH %s", cycle, text);
  endfunction

  function automatic void expect_true(bit condition, string text);
    checks++;
    if (!condition) mismatch(text);
  endfunction

  // Outputs are judged a quarter period after the rising edge
  always @(posedge clk) begin
    bit operation;
    #(PERIOD_NS / 4.0);
    if (checking) begin
      operation = deep_ce || shallow_ce;

      // An address leaves only with its operation
      expect_true(deep_ce || (deep_addr == '0 && !deep_we), $sformatf("deep address %0d without an operation",
                                                                      deep_addr));
      expect_true(shallow_ce || (shallow_addr == '0 && !shallow_we),
                  $sformatf("shallow address %0d without an operation", shallow_addr));

      // Busy covers every operation and the cycle after the last one, and
      // done follows busy
      expect_true(!operation || busy, "an operation leaves while busy is 0");
      expect_true(!(previous_busy && !busy && reset_n) || !previous_operation,
                  "busy falls right after a cycle with an operation");
      expect_true(!(busy && done), "busy and done both set");
      expect_true(!(previous_busy && !busy && reset_n) || done, "done does not rise as busy falls");
      expect_true(!(done && !previous_done && previous_busy === 1'b0), "done rises without a run");

      // The wrappers take each operation one cycle later, so the select
      // covers it then
      expect_true(!reset_n || !(operation || previous_operation) || macro_active == '1,
                  $sformatf("macro_active %b around an operation", macro_active));
      expect_true(macro_active == '0 || macro_active == '1, $sformatf("macro_active split: %b", macro_active));

      // From a reset until the next start every output rests
      if (idle_after_reset) begin
        expect_true({busy, done, failed, deep_ce, deep_we, shallow_ce, shallow_we} == '0,
                    $sformatf("busy %b done %b failed %b ce %b%b we %b%b after reset", busy, done, failed, deep_ce,
                              shallow_ce, deep_we, shallow_we));
        expect_true(macro_active == '0 && deep_addr == '0 && shallow_addr == '0,
                    $sformatf("macro_active %b, addresses %0d and %0d after reset", macro_active, deep_addr,
                              shallow_addr));
        expect_true(deep_wdata == '0 && shallow_wdata == '0 && result == '0, "write data or results after reset");
      end

      previous_busy = busy;
      previous_done = done;
      previous_operation = operation;
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    idle_after_reset = 1'b0;
    @(negedge clk);
    start = 1'b0;
  endtask

  // The reset acts at the next edge, so the resting outputs are judged from
  // the second cycle of the reset on
  task automatic core_reset(int cycles);
    @(negedge clk);
    reset_n = 1'b0;
    @(negedge clk);
    idle_after_reset = 1'b1;
    repeat (cycles - 1) @(negedge clk);
    reset_n = 1'b1;
  endtask

  task automatic run_to_done(output int cycles);
    longint started;
    started = cycle;
    pulse_start();
    while (!done && cycle - started < RUN_LIMIT) @(negedge clk);
    cycles = int'(cycle - started);
    expect_true(done, $sformatf("MBIST not done %0d cycles after its start", RUN_LIMIT));
  endtask

  initial begin
    int single;
    int repeated;

    reset_n = 1'b1;
    start = 1'b0;
    repeat (2) @(negedge clk);
    core_reset(8);
    checking = 1'b1;
    repeat (30) @(negedge clk);

    // A run cut short by a reset deep in the first two elements
    pulse_start();
    repeat (3000) @(negedge clk);
    expect_true(busy && deep_ce, "MBIST not running 3,000 cycles after its start");
    core_reset(5);
    repeat (40) @(negedge clk);

    // Whole runs from there: fault-free macros, and a start while busy
    run_to_done(single);
    repeat (5) @(negedge clk);
    expect_true(!failed && result == '0, $sformatf("fault-free run reports failed %b", failed));
    $display("fae_mbist_tb: a whole run takes %0d cycles to done", single);
    fork
      run_to_done(repeated);
      begin
        repeat (10000) @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end
    join
    expect_true(repeated == single, $sformatf("a start while busy moves done: %0d cycles, %0d alone", repeated,
                                              single));
    repeat (20) @(negedge clk);

    // A reset after a whole run
    core_reset(5);
    repeat (40) @(negedge clk);

    $display("fae_mbist_tb: %0d checks, %0d mismatches, %0d cycles", checks, mismatches, cycle);
    if (mismatches != 0 || checks == 0) begin
      $error("%0d mismatches", mismatches);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
