// ============================================================================
// fae_gate_tb.sv: reset and MBIST runs on the final netlist
// ============================================================================
`timescale 1ns/1ps

module fae_gate_tb;

  import fae_sram_fault_pkg::*;

  // LANES of the netlist under test
  `include "fae_lanes.svh"

  // core_clk half period of the grade under test, 0.333 ns unless
  // +core_period_ns gives the full period
  realtime             CORE_HALF    = 0.333;
  localparam realtime APB_HALF     = 2.5;
  localparam realtime TCK_HALF     = 10.0;
  localparam realtime RESET_LENGTH = 40.0;

  // Registers and TAP, from the FAE Interface Specification, Sections 4 and 5
  localparam bit [15:0] REG_ID           = 16'h000;
  localparam bit [15:0] REG_STATUS       = 16'h014;
  localparam bit [15:0] REG_MBIST_CTRL   = 16'h018;
  localparam bit [15:0] REG_MBIST_FAIL   = 16'h01C;
  localparam bit [15:0] REG_MBIST_RESULT = 16'h020;
  localparam bit [3:0]  IR_MBIST_CTRL    = 4'b1000;
  localparam bit [3:0]  IR_MBIST_STATUS  = 4'b1001;
  localparam int        MACROS           = 5 * LANES;
  localparam int        STATUS_DR_BITS   = 3 + 18 * MACROS;
  localparam int        MBIST_LIMIT      = 30000;
  localparam int        BUS_BITS         = 16 * LANES;

  // ID and IDCODE of the four-lane block and of the two-lane derivative,
  // from the FAE Interface Specification, Section 7. No other lane count has
  // a specified ID, so its reset run fails.
  function automatic bit [63:0] identity(int lanes);
    case (lanes)
      2:       return {32'hFAE0_0201, 32'h1FAE_2001};
      4:       return {32'hFAE0_0401, 32'h1FAE_0001};
      default: return '0;
    endcase
  endfunction

  localparam bit [31:0] ID_VALUE     = identity(LANES) >> 32;
  localparam bit [31:0] IDCODE_VALUE = identity(LANES);

  localparam int STATUS_READY = 0;
  localparam int STATUS_BUSY  = 2;
  localparam int STATUS_DONE  = 3;
  localparam int STATUS_FAIL  = 4;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        core_clk       = 1'b0;
  logic        apb_clk        = 1'b0;
  logic        tck            = 1'b0;
  logic        core_rst_n     = 1'b1;
  logic        apb_rst_n      = 1'b1;
  logic        tap_rst_n      = 1'b1;
  logic        apb_psel       = 1'b0;
  logic        apb_penable    = 1'b0;
  logic        apb_pwrite     = 1'b0;
  logic [15:0] apb_paddr      = '0;
  logic [31:0] apb_pwdata     = '0;
  logic [3:0]  apb_pstrb      = '0;
  logic        tap_tms        = 1'b1;
  logic        tap_tdi        = 1'b0;

  wire                fail_valid;
  wire [BUS_BITS-1:0] fail_rise;
  wire [BUS_BITS-1:0] fail_fall;
  wire                verdict_valid;
  wire [LANES-1:0]    verdict_fail;
  wire [BUS_BITS-1:0] verdict_errors;
  wire                rec_valid;
  wire [63:0]         rec_data;
  wire [31:0]         apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;
  wire                tap_tdo;
  wire [31:0]         scan_out;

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
    .scan_out       (scan_out),
    .site_data      ('0),
    .exp_valid      (1'b0),
    .exp_data       ('0),
    .exp_page_start (1'b0),
    .exp_seed       ('0),
    .exp_retry_step ('0),
    .fail_valid     (fail_valid),
    .fail_rise      (fail_rise),
    .fail_fall      (fail_fall),
    .verdict_valid  (verdict_valid),
    .verdict_fail   (verdict_fail),
    .verdict_errors (verdict_errors),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (1'b1),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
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

  always @(posedge core_clk) cycle++;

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
  // Output monitor
  // ==========================================================================
  // Every control output must be known, and the data outputs must be 0 while
  // their valid is 0, in each core_clk cycle from the end of reset on. The
  // lanes are never armed here, so every valid stays 0 as well.
  localparam int OUTPUTS = 9;

  string  output_name   [OUTPUTS] = '{"fail_valid", "verdict_valid", "rec_valid", "apb_pready", "apb_pslverr",
                                      "tap_tdo", "fail_rise and fail_fall", "verdict_fail and verdict_errors",
                                      "rec_data"};
  int     bad_cycles    [OUTPUTS] = '{default: 0};
  real    first_bad     [OUTPUTS] = '{default: -1.0};
  bit     monitoring    = 1'b0;
  longint cycles_seen   = 0;
  longint release_cycle = 0;

  function automatic bit [OUTPUTS-1:0] output_faults();
    bit [OUTPUTS-1:0] faults;
    faults[0] = $isunknown(fail_valid)    || fail_valid    !== 1'b0;
    faults[1] = $isunknown(verdict_valid) || verdict_valid !== 1'b0;
    faults[2] = $isunknown(rec_valid)     || rec_valid     !== 1'b0;
    faults[3] = $isunknown(apb_pready);
    faults[4] = $isunknown(apb_pslverr);
    faults[5] = $isunknown(tap_tdo);
    faults[6] = fail_valid === 1'b0    && {fail_rise, fail_fall} !== '0;
    faults[7] = verdict_valid === 1'b0 && {verdict_fail, verdict_errors} !== '0;
    faults[8] = rec_valid === 1'b0     && rec_data !== '0;
    return faults;
  endfunction

  always @(negedge core_clk) begin
    if (monitoring) begin
      bit [OUTPUTS-1:0] faults;
      cycles_seen++;
      faults = output_faults();
      for (int index = 0; index < OUTPUTS; index++) begin
        if (faults[index]) begin
          bad_cycles[index]++;
          if (first_bad[index] < 0) first_bad[index] = $realtime;
        end
      end
    end
  end

  function automatic void report_outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (bad_cycles[index] != 0) begin
        $display("%s: wrong in %0d of %0d cycles, first at %.3f ns", output_name[index], bad_cycles[index],
                 cycles_seen, first_bad[index]);
      end
      check(cycles_seen > 0 && bad_cycles[index] == 0,
            $sformatf("%s known and as specified over %0d cycles", output_name[index], cycles_seen));
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // All three resets together at the minimum length, with every clock running
  task automatic reset_all();
    #(3.0);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    tap_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n    = 1'b1;
    apb_rst_n     = 1'b1;
    tap_rst_n     = 1'b1;
    monitoring    = 1'b1;
    release_cycle = cycle;
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge of apb_clk, half
  // a cycle away from the edges at which the netlist's flops switch
  task automatic apb_transfer(bit write, bit [15:0] address, bit [31:0] data, output logic [31:0] read_data,
                              output bit error);
    int waits;
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : '0;
    apb_pstrb   = write ? 4'b1111 : 4'b0000;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 400) begin
      @(negedge apb_clk);
      waits++;
    end
    read_data = apb_prdata;
    error     = apb_pslverr !== 1'b0 || apb_pready !== 1'b1;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pstrb   = 4'b0000;
  endtask

  task automatic apb_read(bit [15:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(bit [15:0] address, bit [31:0] data, output bit error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, error);
  endtask

  // Polls STATUS until bit `index` reads `value`, or the core cycle limit
  task automatic wait_status(int index, bit value, longint limit, output logic [31:0] status, output bit found);
    bit     error;
    longint start;
    start = cycle;
    found = 1'b0;
    while (!found && cycle - start < limit) begin
      apb_read(REG_STATUS, status, error);
      found = !error && status[index] === value;
    end
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  // TMS and TDI change at the falling edge of tck, and TDO is taken at the
  // rising edge, where it has been stable for half a period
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

  task automatic tap_to_idle();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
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

  task automatic tap_scan_dr(int length, bit [STATUS_DR_BITS-1:0] data_in,
                             output logic [STATUS_DR_BITS-1:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) tap_step(index == length - 1, data_in[index], data_out[index]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // ==========================================================================
  // Reset run
  // ==========================================================================
  task automatic run_reset();
    logic [31:0]               data;
    logic [31:0]               status;
    logic [3:0]                captured;
    logic [STATUS_DR_BITS-1:0] shifted;
    bit                        error;
    bit                        found;

    reset_all();

    // The core refuses transfers for up to 3 apb_clk cycles after its reset
    apb_read(REG_ID, data, error);
    if (error) apb_read(REG_ID, data, error);
    check(!error && data === ID_VALUE, $sformatf("ID reads %h after reset", data));

    wait_status(STATUS_READY, 1'b1, 3000, status, found);
    check(found, $sformatf("STATUS.ready %0d cycles after reset", cycle - release_cycle));

    tap_to_idle();
    tap_scan_dr(32, '0, shifted);
    check(shifted[31:0] === IDCODE_VALUE, $sformatf("IDCODE reads %h over the TAP", shifted[31:0]));
    tap_load_ir(IR_MBIST_STATUS, captured);
    check(captured === 4'b0001, $sformatf("instruction register captures %b", captured));

    repeat (100) @(posedge core_clk);
    report_outputs();
  endtask

  // ==========================================================================
  // MBIST runs
  // ==========================================================================
  // Macro kinds in the order of the macro index 5 x lane + kind
  localparam int COLUMN_TALLY = 0;
  localparam int RETRY_BANK_0 = 1;
  localparam int RETRY_BANK_1 = 2;
  localparam int ERROR_HIST   = 3;
  localparam int FAIL_LOG     = 4;

  localparam string KIND_PATH [5] = '{"u_column_tally", "u_retry_hist.u_sram_bank0", "u_retry_hist.u_sram_bank1",
                                      "u_error_hist", "u_fail_log"};

  // Stuck-at cells, at most one a macro. March C- first reads each cell at
  // its own address, so that is the first failing address and bit of its
  // macro.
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

  // +bad_address expects the first fault of each run one address higher, so
  // that its readout over APB and the TAP must fail
  int address_offset = 0;

  initial begin
    if ($test$plusargs("bad_address")) address_offset = 1;
  end

  function automatic logic [31:0] expected_result(fault_t faults[$], int macro);
    foreach (faults[index]) begin
      if (faults[index].macro == macro) begin
        return {1'b1, 9'd0, 6'(faults[index].bit_index), 5'd0,
                11'(faults[index].address + (index == 0 ? address_offset : 0))};
      end
    end
    return '0;
  endfunction

  task automatic run_mbist(bit from_tap, fault_t faults[$]);
    logic [31:0]               status;
    logic [31:0]               data;
    logic [31:0]               expected;
    logic [31:0]               failing;
    logic [3:0]                captured;
    logic [STATUS_DR_BITS-1:0] shifted;
    logic [STATUS_DR_BITS-1:0] expected_dr;
    bit                        error;
    bit                        found;
    longint                    start;
    string                     how;

    how = from_tap ? "TAP start" : "APB start";
    clear_faults();
    failing = '0;
    foreach (faults[index]) begin
      add_fault(faults[index].path, faults[index].kind, faults[index].address, faults[index].bit_index);
      failing |= 32'(1) << faults[index].macro;
      $display("%s: %s in %s (macro %0d), address %0d, bit %0d", how, faults[index].kind.name(), faults[index].path,
               faults[index].macro, faults[index].address, faults[index].bit_index);
    end

    start = cycle;
    if (from_tap) begin
      tap_load_ir(IR_MBIST_CTRL, captured);
      tap_scan_dr(1, 1, shifted);
    end else begin
      apb_write(REG_MBIST_CTRL, 32'h1, error);
      check(!error, $sformatf("%s: MBIST_CTRL write ends without an error", how));
    end
    wait_status(STATUS_BUSY, 1'b1, 2000, status, found);
    check(found, $sformatf("%s: STATUS.busy seen", how));
    wait_status(STATUS_DONE, 1'b1, MBIST_LIMIT, status, found);
    check(found, $sformatf("%s: STATUS.done %0d cycles after the start", how, cycle - start));

    // APB readout
    apb_read(REG_STATUS, status, error);
    check(!error && status[STATUS_BUSY] === 1'b0 && status[STATUS_DONE] === 1'b1 && status[STATUS_FAIL] === 1'b1,
          $sformatf("%s: STATUS reads %h (done, failed, not busy)", how, status));
    apb_read(REG_MBIST_FAIL, data, error);
    check(!error && data === failing, $sformatf("%s: MBIST_FAIL reads %h", how, data));
    for (int index = 0; index < MACROS; index++) begin
      expected = expected_result(faults, index);
      apb_read(REG_MBIST_RESULT + 16'(4 * index), data, error);
      if (error || data !== expected) begin
        check(1'b0, $sformatf("%s: MBIST_RESULT[%0d] reads %h, expected %h", how, index, data, expected));
      end else if (failing[index]) begin
        check(1'b1, $sformatf("%s: MBIST_RESULT[%0d] reads %h", how, index, data));
      end
    end

    // TAP readout
    expected_dr    = '0;
    expected_dr[1] = 1'b1;
    expected_dr[2] = 1'b1;
    for (int macro = 0; macro < MACROS; macro++) begin
      expected                               = expected_result(faults, macro);
      expected_dr[3 + 18 * macro]            = expected[31];
      expected_dr[3 + 18 * macro + 1 +: 11]  = expected[10:0];
      expected_dr[3 + 18 * macro + 12 +: 6]  = expected[21:16];
    end
    tap_load_ir(IR_MBIST_STATUS, captured);
    tap_scan_dr(STATUS_DR_BITS, '0, shifted);
    if (shifted !== expected_dr) begin
      $display("MBIST_STATUS read %h", shifted);
      $display("MBIST_STATUS want %h", expected_dr);
    end
    check(shifted === expected_dr, $sformatf("%s: MBIST_STATUS over the TAP matches", how));
  endtask

  // At four lanes each start keeps the fault of the released block. At other
  // lane counts every lane gets one fault, in another macro kind in each
  // lane.
  task automatic run_mbist_both();
    fault_t      apb_faults[$];
    fault_t      tap_faults[$];
    logic [31:0] status;
    bit          found;

    if (LANES == 4) begin
      apb_faults.push_back(lane_fault(2, ERROR_HIST, FAULT_STUCK_1, 90, 13));
      tap_faults.push_back(lane_fault(1, COLUMN_TALLY, FAULT_STUCK_0, 1234, 37));
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        case (lane)
          0: begin
            apb_faults.push_back(lane_fault(lane, ERROR_HIST, FAULT_STUCK_1, 90, 13));
            tap_faults.push_back(lane_fault(lane, FAIL_LOG, FAULT_STUCK_1, 17, 40));
          end
          1: begin
            apb_faults.push_back(lane_fault(lane, RETRY_BANK_1, FAULT_STUCK_0, 200, 50));
            tap_faults.push_back(lane_fault(lane, COLUMN_TALLY, FAULT_STUCK_0, 1234, 37));
          end
          default: begin
            apb_faults.push_back(lane_fault(lane, FAIL_LOG, FAULT_STUCK_1, 3, 21));
            tap_faults.push_back(lane_fault(lane, RETRY_BANK_0, FAULT_STUCK_0, 128, 7));
          end
        endcase
      end
    end

    reset_all();
    tap_to_idle();
    wait_status(STATUS_READY, 1'b1, 3000, status, found);
    check(found, $sformatf("STATUS.ready %0d cycles after reset", cycle - release_cycle));
    run_mbist(1'b0, apb_faults);
    run_mbist(1'b1, tap_faults);
    report_outputs();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "reset";
    case (test)
      "reset": run_reset();
      "mbist": run_mbist_both();
      default: check(1'b0, $sformatf("unknown test %s", test));
    endcase
    $display("gate_sim: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("gate_sim %s: %0d checks failed", test, failed);
    $finish;
  end

  initial begin
    #(200us);
    $error("gate_sim: watchdog at %t", $realtime);
    $finish;
  end

endmodule
