// ============================================================================
// fae_gate_tap_tb.sv: MBIST over the TAP alone on the final netlist
// ============================================================================
`timescale 1ns/1ps

module fae_gate_tap_tb;

  import fae_sram_fault_pkg::*;

  // LANES of the netlist under test
  `include "fae_lanes.svh"

  // core_clk half period of the grade under test, 0.333 ns unless
  // +core_period_ns gives the full period
  realtime             CORE_HALF    = 0.333;
  localparam realtime APB_HALF     = 2.5;
  localparam realtime TCK_HALF     = 10.0;
  localparam realtime RESET_LENGTH = 40.0;

  // TAP, from the FAE Interface Specification, Section 5
  localparam bit [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int       MACROS          = 5 * LANES;
  localparam int       STATUS_DR_BITS  = 3 + 18 * MACROS;
  localparam int       MBIST_LIMIT     = 30000;

  // busy and done reach the TAP through two tck flops, so the first poll
  // waits this many tck periods in Run-Test/Idle after Update-DR
  localparam int POLL_DELAY = 4;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic core_clk   = 1'b0;
  logic apb_clk    = 1'b0;
  logic tck        = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n  = 1'b1;
  logic tap_rst_n  = 1'b1;
  logic tap_tms    = 1'b1;
  logic tap_tdi    = 1'b0;
  wire  tap_tdo;

  fae u_fae (
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .tck            (tck),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .tap_rst_n      (tap_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .site_data      ('0),
    .exp_valid      (1'b0),
    .exp_data       ('0),
    .exp_page_start (1'b0),
    .exp_seed       ('0),
    .exp_retry_step ('0),
    .fail_valid     (),
    .fail_rise      (),
    .fail_fall      (),
    .verdict_valid  (),
    .verdict_fail   (),
    .verdict_errors (),
    .rec_valid      (),
    .rec_data       (),
    .rec_ready      (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_pstrb      ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo)
  );

  initial begin
    real period_ns;
    if ($value$plusargs("core_period_ns=%f", period_ns))
      CORE_HALF = period_ns / 2.0;
  end

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF)  apb_clk  = ~apb_clk;
  always #(TCK_HALF)  tck      = ~tck;

  longint cycle = 0;
  longint tck_cycle = 0;

  always @(posedge core_clk) cycle++;
  always @(posedge tck) tck_cycle++;

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string name);
    if (ok) begin
      passed++;
      $display("ok   %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // ==========================================================================
  // TAP
  // ==========================================================================
  // TMS and TDI change at the falling edge of tck, TDO is taken at the rising
  // edge
  task automatic tap_step(bit tms, bit tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(bit tms);
    logic unused;
    tap_step(tms, 1'b0, unused);
  endtask

  task automatic tap_idle(int periods);
    repeat (periods) tap_move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_load_ir(bit [3:0] code, output logic [3:0] captured);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) tap_step(index == 3, code[index], captured[index]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Scans the first `length` bits and leaves through Exit1-DR and Update-DR;
  // `captured` is the core cycle at the Capture-DR edge
  task automatic tap_scan_dr(int length, bit [STATUS_DR_BITS-1:0] data_in,
                             output logic [STATUS_DR_BITS-1:0] data_out, output longint captured);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    captured = cycle;
    tap_move(1'b0);
    for (int index = 0; index < length; index++) tap_step(index == length - 1, data_in[index], data_out[index]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // ==========================================================================
  // One MBIST run, started and read over the TAP only
  // ==========================================================================
  // Macro kinds in the order of the macro index 5 x lane + kind
  localparam int COLUMN_TALLY = 0;
  localparam int RETRY_BANK_0 = 1;
  localparam int RETRY_BANK_1 = 2;
  localparam int ERROR_HIST   = 3;
  localparam int FAIL_LOG     = 4;

  localparam string KIND_PATH [5] = '{"u_column_tally", "u_retry_hist.u_sram_bank0", "u_retry_hist.u_sram_bank1",
                                      "u_error_hist", "u_fail_log"};

  // Each fault is a stuck-at cell, so the cell's own address and bit are the
  // first failure of its macro
  typedef struct {
    string       path;
    fault_kind_t kind;
    int          macro;
    int          address;
    int          bit_index;
  } fault_t;

  function automatic fault_t lane_fault(int lane, int macro_kind, fault_kind_t kind, int address, int bit_index);
    return '{$sformatf("g_lane[%0d].u_lane.%s", lane, KIND_PATH[macro_kind]), kind, 5 * lane + macro_kind, address,
             bit_index};
  endfunction

  // +bad_address expects the first fault of a run one address higher, so
  // that the full read must fail
  int address_offset = 0;

  initial begin
    if ($test$plusargs("bad_address")) address_offset = 1;
  end

  task automatic run_mbist(string name, fault_t faults[$]);
    logic [3:0]                captured_ir;
    logic [STATUS_DR_BITS-1:0] shifted;
    logic [STATUS_DR_BITS-1:0] expected;
    longint                    start;
    longint                    start_tck;
    longint                    capture;
    longint                    done_at;
    bit                        busy_seen;
    bit                        done;
    int                        polls;
    int                        address;

    clear_faults();
    expected    = '0;
    expected[1] = 1'b1;
    foreach (faults[index]) begin
      add_fault(faults[index].path, faults[index].kind, faults[index].address, faults[index].bit_index);
      $display("%s: %s in %s (macro %0d), address %0d, bit %0d", name, faults[index].kind.name(),
               faults[index].path, faults[index].macro, faults[index].address, faults[index].bit_index);
      address                                          = faults[index].address + (index == 0 ? address_offset : 0);
      expected[2]                                      = 1'b1;
      expected[3 + 18 * faults[index].macro]           = 1'b1;
      expected[3 + 18 * faults[index].macro + 1 +: 11] = 11'(address);
      expected[3 + 18 * faults[index].macro + 12 +: 6] = 6'(faults[index].bit_index);
    end

    // Start: Update-DR of MBIST_CTRL with bit 0 set
    tap_load_ir(IR_MBIST_CTRL, captured_ir);
    check(captured_ir === 4'b0001, $sformatf("%s: instruction register captures %b", name, captured_ir));
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, 1'b1, shifted[0]);
    tap_move(1'b1);
    start     = cycle;
    start_tck = tck_cycle;
    tap_move(1'b0);
    check(shifted[0] === 1'b0, $sformatf("%s: MBIST_CTRL captures busy 0 before the start", name));

    // Poll the first three bits of MBIST_STATUS until done
    tap_idle(POLL_DELAY);
    tap_load_ir(IR_MBIST_STATUS, captured_ir);
    busy_seen = 1'b0;
    done      = 1'b0;
    polls     = 0;
    while (!done && cycle - start < MBIST_LIMIT + 2000) begin
      tap_scan_dr(3, '0, shifted, capture);
      polls++;
      busy_seen |= shifted[0] === 1'b1;
      done = shifted[1:0] === 2'b10;
      if (!done && shifted[1] === 1'b1 && !busy_seen) begin
        check(1'b0, $sformatf("%s: stale done at poll %0d", name, polls));
      end
    end
    done_at = capture - start;
    check(busy_seen, $sformatf("%s: MBIST_STATUS shows busy", name));
    check(done && done_at < MBIST_LIMIT,
          $sformatf("%s: done at the Capture-DR %0d core cycles (%0d tck periods) after Update-DR, %0d polls",
                    name, done_at, $rtoi(done_at * CORE_HALF / TCK_HALF), polls));

    // Full read
    tap_scan_dr(STATUS_DR_BITS, '0, shifted, capture);
    if (shifted !== expected) begin
      $display("MBIST_STATUS read %h", shifted);
      $display("MBIST_STATUS want %h", expected);
    end
    check(shifted === expected, $sformatf("%s: MBIST_STATUS reads busy %b, done %b, failed %b and %0d failing macros",
                                          name, shifted[0], shifted[1], shifted[2], faults.size()));
    for (int macro = 0; macro < MACROS; macro++) begin
      if (shifted[3 + 18 * macro] === 1'b1) begin
        $display("%s: macro %0d fails first at address %0d, bit %0d", name, macro,
                 shifted[3 + 18 * macro + 1 +: 11], shifted[3 + 18 * macro + 12 +: 6]);
      end
    end
  endtask

  // A marker shifted in behind the results must leave after exactly
  // STATUS_DR_BITS bits
  task automatic check_status_length(string name);
    localparam bit [15:0] MARKER = 16'hA5C3;
    logic [15:0] seen;
    logic        tdo;

    seen = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < STATUS_DR_BITS + 16; index++) begin
      tap_step(index == STATUS_DR_BITS + 15, index < 16 ? MARKER[index] : 1'b0, tdo);
      if (index >= STATUS_DR_BITS) seen[index - STATUS_DR_BITS] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    check(seen === MARKER, $sformatf("%s: MBIST_STATUS is %0d bits long (marker %h after them)", name,
                                     STATUS_DR_BITS, seen));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // The TAP start comes during the memory clear after the core reset, which
  // MBIST's own zero pass replaces. A second run without faults follows. At
  // four lanes the first run keeps the faults of the released block. At
  // other lane counts every lane gets a fault, in another macro kind in each
  // lane, and the column tally of lane 0 one at its last address and bit.
  initial begin
    fault_t faults[$];

    if (LANES == 4) begin
      faults.push_back(lane_fault(0, RETRY_BANK_0, FAULT_STUCK_0, 7, 0));
      faults.push_back(lane_fault(3, FAIL_LOG, FAULT_STUCK_1, 255, 63));
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        case (lane)
          0:       faults.push_back(lane_fault(lane, RETRY_BANK_0, FAULT_STUCK_0, 7, 0));
          1:       faults.push_back(lane_fault(lane, FAIL_LOG, FAULT_STUCK_1, 255, 63));
          default: faults.push_back(lane_fault(lane, ERROR_HIST, FAULT_STUCK_0, 0, 31));
        endcase
      end
      faults.push_back(lane_fault(0, COLUMN_TALLY, FAULT_STUCK_1, 2047, 38));
    end

    #(3.0);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    tap_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    tap_rst_n  = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);

    run_mbist("TAP run 1", faults);
    if (LANES < 4) check_status_length("TAP run 1");
    faults.delete();
    run_mbist("TAP run 2", faults);

    $display("gate_sim: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("gate_sim tap: %0d checks failed", failed);
    $finish;
  end

  initial begin
    #(150us);
    $error("gate_sim: watchdog at %t", $realtime);
    $finish;
  end

endmodule
