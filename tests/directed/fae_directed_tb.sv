// ============================================================================
// fae_directed_tb.sv: directed port tests of fae
// ============================================================================

`timescale 1ns/1ps

module fae_directed_tb;

  import fae_sram_fault_pkg::*;

  // ==========================================================================
  // Sizes and figures of the interface
  // ==========================================================================
  localparam int LANES           = fae_pkg::LANES;
  localparam int MACROS          = 5 * LANES;
  localparam int STATUS_BITS     = 3 + 18 * MACROS;
  localparam int SCAN_BITS       = 363;

  localparam int FAIL_LATENCY    = 4;
  localparam int VERDICT_LATENCY = 6;

  localparam bit [31:0] IDCODE   = (LANES == 2) ? 32'h1FAE_2001 : 32'h1FAE_0001;

  localparam bit [15:0] REG_CW_LEN       = 16'h004;
  localparam bit [15:0] REG_ECC_LIMIT    = 16'h008;
  localparam bit [15:0] REG_STATUS       = 16'h014;
  localparam bit [15:0] REG_MBIST_CTRL   = 16'h018;
  localparam bit [15:0] REG_MBIST_FAIL   = 16'h01C;
  localparam bit [15:0] REG_MBIST_RESULT = 16'h020;
  localparam bit [15:0] REG_PAGE_LEN     = 16'h078;
  localparam bit [15:0] REG_SRAM_ADDR    = 16'h080;
  localparam bit [15:0] REG_SRAM_CMD     = 16'h08C;
  localparam bit [15:0] REG_SRAM_RDATA_LO = 16'h090;
  localparam bit [15:0] REG_SRAM_RDATA_HI = 16'h094;

  localparam bit [15:0] LANE_CW_COUNT    = 16'h00;
  localparam bit [15:0] LANE_FAIL_COUNT  = 16'h04;
  localparam bit [15:0] LANE_LOG_COUNT   = 16'h14;
  localparam bit [15:0] LANE_FLIP_TALLY  = 16'h80;

  localparam int STATUS_READY      = 0;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;

  localparam int KIND_COLUMN = 0;
  localparam int KIND_RETRY0 = 1;
  localparam int KIND_ERROR  = 3;
  localparam int KIND_LOG    = 4;

  localparam bit [3:0] IR_IDCODE       = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS       = 4'b1111;

  localparam realtime APB_PERIOD = 5.0;
  localparam realtime TCK_HALF   = 10.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                  core_clk = 1'b0;
  logic                  apb_clk = 1'b0;
  logic                  tck = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  apb_rst_n = 1'b0;
  logic                  tap_rst_n = 1'b0;
  logic [LANES*16-1:0]   site_data = '0;
  logic                  exp_valid = 1'b0;
  logic [15:0]           exp_data = '0;
  logic                  exp_page_start = 1'b0;
  logic [31:0]           exp_seed = '0;
  logic [5:0]            exp_retry_step = '0;
  logic                  fail_valid;
  logic [LANES*16-1:0]   fail_rise;
  logic [LANES*16-1:0]   fail_fall;
  logic                  verdict_valid;
  logic [LANES-1:0]      verdict_fail;
  logic [LANES*16-1:0]   verdict_errors;
  logic                  rec_valid;
  logic [63:0]           rec_data;
  logic                  rec_ready = 1'b1;
  logic                  apb_psel = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [15:0]           apb_paddr = '0;
  logic [31:0]           apb_pwdata = '0;
  logic [3:0]            apb_pstrb = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  tap_tms = 1'b1;
  logic                  tap_tdi = 1'b0;
  logic                  tap_tdo;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [31:0]           scan_in = '0;
  logic [31:0]           scan_out;

  fae dut (
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .tck            (tck),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .tap_rst_n      (tap_rst_n),
    .site_data      (site_data),
    .exp_valid      (exp_valid),
    .exp_data       (exp_data),
    .exp_page_start (exp_page_start),
    .exp_seed       (exp_seed),
    .exp_retry_step (exp_retry_step),
    .fail_valid     (fail_valid),
    .fail_rise      (fail_rise),
    .fail_fall      (fail_fall),
    .verdict_valid  (verdict_valid),
    .verdict_fail   (verdict_fail),
    .verdict_errors (verdict_errors),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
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
    .tap_tdo        (tap_tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings and results
  // ==========================================================================
  string   test_name;
  real     period_ns;
  real     watchdog_us;
  int      checks;
  int      failures;
  int      printed;
  longint  cycle;
  bit      monitor_on;
  bit      finished;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // tck runs only inside the TAP tasks, so that it can stop anywhere
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.666;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.3);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      failures++;
      if (printed < 200) $display("[%0t] FAIL %s", $realtime, text);
      printed++;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("%s: %0d checks, %0d failed", test_name, checks, failures);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("test %s: %0d of %0d checks failed", test_name, failures, checks);
      $display("BENCH FAIL: test %s, %0d of %0d checks failed", test_name, failures, checks);
    end
    $finish;
  endtask

  // A run that hangs fails. The limits are about twice each test's length.
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "none";
    case (name)
      "tap_start":       watchdog_us = 150.0;
      "page_end":        watchdog_us = 30.0;
      "status_capture":  watchdog_us = 900.0;
      "release_capture": watchdog_us = 120.0;
      "start_capture":   watchdog_us = 1000.0;
      default:           watchdog_us = 10.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    if (!finished) begin
      check(1'b0, $sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      finish_run();
    end
  end

  // ==========================================================================
  // East port monitor
  // ==========================================================================
  // Edge E is the rising edge of core_clk at which cycle reads E. A beat
  // driven after edge E is captured at edge E + 1, and a result of latency
  // N is captured here at the beat's edge + N.
  typedef struct {
    longint              edge_index;
    logic [LANES*16-1:0] rise;
    logic [LANES*16-1:0] fall;
  } mask_event_t;

  typedef struct {
    longint              edge_index;
    logic [LANES-1:0]    fail;
    logic [LANES*16-1:0] errors;
  } verdict_event_t;

  mask_event_t    seen_masks [$];
  mask_event_t    want_masks [$];
  verdict_event_t seen_verdicts [$];
  verdict_event_t want_verdicts [$];
  logic [63:0]    seen_records [$];
  logic [63:0]    want_records [$];

  initial cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (monitor_on) begin
      if ($isunknown({fail_valid, verdict_valid, rec_valid})) begin
        check(1'b0, $sformatf("edge %0d: a valid output is unknown", cycle));
      end
      if (fail_valid === 1'b1) begin
        seen_masks.push_back('{cycle, fail_rise, fail_fall});
      end else if (fail_rise !== '0 || fail_fall !== '0) begin
        check(1'b0, $sformatf("edge %0d: fail masks not 0 while fail_valid is 0", cycle));
      end
      if (verdict_valid === 1'b1) begin
        seen_verdicts.push_back('{cycle, verdict_fail, verdict_errors});
      end else if (verdict_fail !== '0 || verdict_errors !== '0) begin
        check(1'b0, $sformatf("edge %0d: verdict outputs not 0 while verdict_valid is 0", cycle));
      end
      if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
        seen_records.push_back(rec_data);
      end else if (rec_valid !== 1'b1 && rec_data !== '0) begin
        check(1'b0, $sformatf("edge %0d: rec_data not 0 while rec_valid is 0", cycle));
      end
    end
  end

  function automatic string lanes_text(logic [LANES*16-1:0] value);
    string text;
    text = "";
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      text = {text, $sformatf("%h", value[16 * lane +: 16]), (lane > 0) ? "_" : ""};
    end
    return text;
  endfunction

  // Every expected event at its exact edge, and no other
  function automatic void compare_stream(string phase);
    bit used [$];
    bit found;

    used.delete();
    foreach (seen_masks[index]) used.push_back(1'b0);
    foreach (want_masks[want]) begin
      found = 1'b0;
      foreach (seen_masks[index]) begin
        if (!found && !used[index] && seen_masks[index].edge_index == want_masks[want].edge_index) begin
          found = 1'b1;
          used[index] = 1'b1;
          check(seen_masks[index].rise === want_masks[want].rise && seen_masks[index].fall === want_masks[want].fall,
                $sformatf("%s: fail masks at edge %0d: rise %s fall %s, expected rise %s fall %s", phase,
                          want_masks[want].edge_index, lanes_text(seen_masks[index].rise),
                          lanes_text(seen_masks[index].fall), lanes_text(want_masks[want].rise),
                          lanes_text(want_masks[want].fall)));
        end
      end
      check(found, $sformatf("%s: no fail_valid at edge %0d", phase, want_masks[want].edge_index));
    end
    foreach (seen_masks[index]) begin
      check(used[index], $sformatf("%s: fail_valid at edge %0d with no armed beat at latency %0d (rise %s fall %s)",
                                   phase, seen_masks[index].edge_index, FAIL_LATENCY,
                                   lanes_text(seen_masks[index].rise), lanes_text(seen_masks[index].fall)));
    end

    used.delete();
    foreach (seen_verdicts[index]) used.push_back(1'b0);
    foreach (want_verdicts[want]) begin
      found = 1'b0;
      foreach (seen_verdicts[index]) begin
        if (!found && !used[index] && seen_verdicts[index].edge_index == want_verdicts[want].edge_index) begin
          found = 1'b1;
          used[index] = 1'b1;
          check(seen_verdicts[index].fail === want_verdicts[want].fail
                && seen_verdicts[index].errors === want_verdicts[want].errors,
                $sformatf("%s: verdict at edge %0d: fail %b errors %s, expected fail %b errors %s", phase,
                          want_verdicts[want].edge_index, seen_verdicts[index].fail,
                          lanes_text(seen_verdicts[index].errors), want_verdicts[want].fail,
                          lanes_text(want_verdicts[want].errors)));
        end
      end
      check(found, $sformatf("%s: no verdict_valid at edge %0d (expected fail %b errors %s)", phase,
                             want_verdicts[want].edge_index, want_verdicts[want].fail,
                             lanes_text(want_verdicts[want].errors)));
    end
    foreach (seen_verdicts[index]) begin
      check(used[index], $sformatf("%s: verdict_valid at edge %0d, fail %b errors %s, where none is expected",
                                   phase, seen_verdicts[index].edge_index, seen_verdicts[index].fail,
                                   lanes_text(seen_verdicts[index].errors)));
    end

    check(seen_records.size() == want_records.size(),
          $sformatf("%s: %0d records left, expected %0d", phase, seen_records.size(), want_records.size()));
    for (int index = 0; index < seen_records.size() && index < want_records.size(); index++) begin
      check(seen_records[index] === want_records[index],
            $sformatf("%s: record %0d is %h, expected %h", phase, index, seen_records[index], want_records[index]));
    end

    note($sformatf("%s: %0d fail masks, %0d verdicts, %0d records seen", phase, seen_masks.size(),
                   seen_verdicts.size(), seen_records.size()));
    seen_masks.delete();
    want_masks.delete();
    seen_verdicts.delete();
    want_verdicts.delete();
    seen_records.delete();
    want_records.delete();
  endfunction

  // ==========================================================================
  // Stream
  // ==========================================================================
  function automatic bit [31:0] randomizer_advance(bit [31:0] state);
    bit feedback;
    for (int step = 0; step < 16; step++) begin
      feedback = state[31] ^ state[21] ^ state[1] ^ state[0];
      state = {state[30:0], feedback};
    end
    return state;
  endfunction

  task automatic drive_idle(int cycles = 1);
    repeat (cycles) begin
      @(posedge core_clk);
      exp_valid <= 1'b0;
      exp_page_start <= 1'b0;
      exp_data <= '0;
      exp_seed <= '0;
      exp_retry_step <= '0;
      site_data <= '0;
    end
  endtask

  task automatic drive_beat(bit page_start, bit [15:0] data, bit [LANES*16-1:0] site, bit [31:0] seed,
                            bit [5:0] step, output longint beat_edge);
    @(posedge core_clk);
    beat_edge = cycle + 1;
    exp_valid <= 1'b1;
    exp_page_start <= page_start;
    exp_data <= data;
    exp_seed <= seed;
    exp_retry_step <= step;
    site_data <= site;
  endtask

  // One page of beats, back to back or with one idle cycle after every
  // gap_every beats. Every beat is armed and gets a fail mask; site data
  // equals the expected word except bit flip_bit of lane flip_lane in beat
  // flip_beat, which reads as a rise fail when flip_rise is set and as a
  // fall fail otherwise. The inputs hold the last beat until the caller
  // drives the next cycle.
  task automatic send_page(int beats, bit [31:0] seed, bit [5:0] step, int flip_beat, int flip_lane, int flip_bit,
                           bit flip_rise, output longint first_edge, output longint last_edge,
                           input int gap_every = 0);
    bit [31:0]           state;
    bit [15:0]           data;
    bit [15:0]           expected;
    bit [LANES*16-1:0]   site;
    bit [LANES*16-1:0]   rise;
    bit [LANES*16-1:0]   fall;
    longint              beat_edge;
    state = (seed == 0) ? 32'h0000_0001 : seed;
    for (int beat = 0; beat < beats; beat++) begin
      data = 16'(32'h9E37 * (beat + 1) ^ seed[15:0]);
      if (beat == flip_beat) data[flip_bit] = state[16 + flip_bit] ^ !flip_rise;
      expected = data ^ state[31:16];
      site = {LANES{expected}};
      rise = '0;
      fall = '0;
      if (beat == flip_beat) begin
        site[16 * flip_lane + flip_bit] = ~expected[flip_bit];
        if (flip_rise) rise[16 * flip_lane + flip_bit] = 1'b1;
        else fall[16 * flip_lane + flip_bit] = 1'b1;
      end
      drive_beat(beat == 0, data, site, beat == 0 ? seed : 32'hDEAD_BEEF, beat == 0 ? step : ~step, beat_edge);
      if (beat == 0) first_edge = beat_edge;
      want_masks.push_back('{beat_edge + FAIL_LATENCY, rise, fall});
      state = randomizer_advance(state);
      if (gap_every > 0 && (beat + 1) % gap_every == 0) drive_idle();
    end
    last_edge = beat_edge;
  endtask

  // Beats without a page start that no page takes: every lane reads every
  // bit wrong
  task automatic send_stray_beats(int beats);
    longint beat_edge;
    for (int beat = 0; beat < beats; beat++) begin
      drive_beat(1'b0, 16'(16'h5A5A + beat), {LANES{16'(16'h5A5A + beat)}} ^ '1, 32'h1234_5678, 6'd9, beat_edge);
    end
    drive_idle();
  endtask

  function automatic verdict_event_t verdict_of(longint edge_index, int lane, int errors, int limit);
    verdict_event_t item;
    item.edge_index = edge_index;
    item.fail = '0;
    item.errors = '0;
    if (lane >= 0) begin
      item.errors[16 * lane +: 16] = 16'(errors);
      item.fail[lane] = (errors > limit);
    end
    return item;
  endfunction

  function automatic logic [63:0] record_of(int lane, bit [5:0] step, int codeword, int page, int errors,
                                            int rises);
    return {2'(lane), step, 8'(codeword), 16'(page), 16'(errors), 16'(rises)};
  endfunction

  // ==========================================================================
  // APB
  // ==========================================================================
  task automatic apb_transfer(bit write, bit [15:0] addr, bit [31:0] data, bit [3:0] strobe,
                              output bit [31:0] read_data, output bit error);
    int waits;
    bit ended;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? data : 32'h0;
    apb_pstrb <= write ? strobe : 4'b0000;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    ended = 1'b0;
    read_data = '0;
    error = 1'b1;
    while (!ended) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        ended = 1'b1;
      end else if (waits > 400) begin
        check(1'b0, $sformatf("APB transfer to %h does not end", addr));
        ended = 1'b1;
      end
      waits++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_pstrb <= 4'b0000;
  endtask

  task automatic apb_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe = 4'b1111);
    bit [31:0] unused;
    bit        error;
    apb_transfer(1'b1, addr, data, strobe, unused, error);
    check(!error, $sformatf("APB write of %h to %h ends with pslverr", data, addr));
  endtask

  task automatic apb_read(bit [15:0] addr, output bit [31:0] data);
    bit error;
    apb_transfer(1'b0, addr, 32'h0, 4'b0000, data, error);
    check(!error, $sformatf("APB read of %h ends with pslverr", addr));
  endtask

  task automatic apb_expect(bit [15:0] addr, bit [31:0] expected, string name);
    bit [31:0] data;
    apb_read(addr, data);
    check(data === expected, $sformatf("%s (%h) reads %h, expected %h", name, addr, data, expected));
  endtask

  task automatic apb_expect_unmapped(bit [15:0] addr);
    bit [31:0] data;
    bit        error;
    apb_transfer(1'b0, addr, 32'h0, 4'b0000, data, error);
    check(error && data == 0, $sformatf("read of unmapped %h: pslverr %b, data %h", addr, error, data));
    apb_transfer(1'b1, addr, 32'hFFFF_FFFF, 4'b1111, data, error);
    check(error, $sformatf("write of unmapped %h ends without pslverr", addr));
  endtask

  function automatic bit [15:0] lane_register(int lane, bit [15:0] offset);
    return 16'(16'h100 * (lane + 1)) + offset;
  endfunction

  // Transfers are refused while the core is in reset, so errors are taken
  task automatic wait_ready(string when);
    bit [31:0] status;
    bit        error;
    longint    start;
    start = cycle;
    status = '0;
    error = 1'b1;
    while ((error || !status[STATUS_READY]) && cycle - start < 8000) begin
      apb_transfer(1'b0, REG_STATUS, 32'h0, 4'b0000, status, error);
    end
    check(!error && status[STATUS_READY], $sformatf("STATUS.ready not set 8,000 cycles %s", when));
  endtask

  task automatic sram_read(int lane, int kind, int entry, output bit [31:0] low, output bit [31:0] high);
    bit [31:0] unused;
    bit        error;
    apb_write(REG_SRAM_ADDR, {6'd0, 2'(lane), 5'd0, 3'(kind), 5'd0, 11'(entry)});
    apb_transfer(1'b1, REG_SRAM_CMD, 32'd1, 4'b1111, unused, error);
    check(!error, $sformatf("SRAM read of lane %0d kind %0d entry %0d ends with pslverr", lane, kind, entry));
    apb_read(REG_SRAM_RDATA_LO, low);
    apb_read(REG_SRAM_RDATA_HI, high);
  endtask

  // MBIST from APB, then STATUS polled until done
  task automatic mbist_run_apb(string when, output bit [31:0] status);
    longint start;
    bit     error;
    apb_write(REG_MBIST_CTRL, 32'd1);
    start = cycle;
    status = '0;
    error = 1'b1;
    while ((error || status[STATUS_MBIST_BUSY] || !status[STATUS_MBIST_DONE]) && cycle - start < 30000) begin
      apb_transfer(1'b0, REG_STATUS, 32'h0, 4'b0000, status, error);
    end
    check(!error && status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_BUSY],
          $sformatf("MBIST %s not done 30,000 cycles after its start (STATUS %h)", when, status));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_all();
    monitor_on = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tap_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tap_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    monitor_on = 1'b1;
  endtask

  task automatic core_reset(realtime length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  // One tck period from tck low: TMS and TDI change after the falling edge,
  // TDO is read before the rising edge. tck stays low after the period.
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo = tap_tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_move(bit tms);
    bit unused;
    tap_step(tms, 1'b0, unused);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic tap_to_idle();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_load_ir(bit [3:0] code);
    bit [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) tap_step(index == 3, code[index], captured[index]);
    tap_move(1'b1);
    tap_move(1'b0);
    check(captured == 4'b0001, $sformatf("instruction register captures %b", captured));
  endtask

  // From Run-Test/Idle to Run-Test/Idle. With reset_offset above 0, tck
  // runs idle_steps periods in Run-Test/Idle first, stops low for pause ns
  // in Capture-DR, and core_rst_n falls reset_offset ns before the rising
  // edge that captures.
  task automatic tap_scan_dr(int length, bit [SCAN_BITS-1:0] data_in, output bit [SCAN_BITS-1:0] data_out,
                             input int idle_steps = 0, input realtime reset_offset = 0.0,
                             input realtime pause = 0.0, input realtime reset_length = 50.0);
    realtime capture_time;
    data_out = '0;
    capture_time = $realtime + 2.0 * TCK_HALF * (idle_steps + 2) + pause + TCK_HALF;
    if (reset_offset > 0.0) begin
      fork
        begin
          #(capture_time - reset_offset - $realtime);
          core_reset(reset_length);
        end
      join_none
    end
    repeat (idle_steps) tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    #(pause);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) tap_step(index == length - 1, data_in[index], data_out[index]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // ==========================================================================
  // MBIST start from the TAP with tck stopped
  // ==========================================================================
  // The instruction and data scans are written out move by move as the
  // start sequence is given, and tck stops low after the falling edge in
  // Update-DR, or one period later in Run-Test/Idle.
  task automatic tap_start_stopped(bit one_more_period, string name);
    bit [31:0] status;
    bit        unused;
    bit        error;
    longint    stop_cycle;

    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) tap_step(index == 3, IR_MBIST_CTRL[index], unused);
    tap_move(1'b1);
    tap_move(1'b0);

    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b1, 1'b1, unused);
    tap_move(1'b1);
    if (one_more_period) tap_move(1'b0);
    stop_cycle = cycle;

    repeat (300) @(posedge core_clk);
    apb_read(REG_STATUS, status);
    note($sformatf("%s: STATUS %h 300 cycles after tck stopped", name, status));
    check(status[STATUS_MBIST_BUSY], $sformatf("%s: STATUS %h 300 cycles after tck stopped, MBIST not busy", name,
                                               status));
    while (cycle - stop_cycle < 3300) @(posedge core_clk);
    apb_read(REG_STATUS, status);
    note($sformatf("%s: STATUS %h 3,300 cycles after tck stopped", name, status));
    check(status[STATUS_MBIST_BUSY], $sformatf("%s: STATUS %h 3,300 cycles after tck stopped, MBIST not busy", name,
                                               status));

    // tck runs again into Run-Test/Idle, and the run must end
    if (!one_more_period) tap_move(1'b0);
    status = '0;
    error = 1'b1;
    while ((error || status[STATUS_MBIST_BUSY] || !status[STATUS_MBIST_DONE]) && cycle - stop_cycle < 30000) begin
      apb_transfer(1'b0, REG_STATUS, 32'h0, 4'b0000, status, error);
    end
    check(!error && status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_BUSY] && !status[STATUS_MBIST_FAIL],
          $sformatf("%s: MBIST not done and passed 30,000 cycles after the start (STATUS %h)", name, status));
  endtask

  task automatic test_tap_start();
    bit [SCAN_BITS-1:0] data;
    bit [SCAN_BITS-1:0] pattern;
    bit [31:0]          status;

    reset_all();
    wait_ready("after reset");
    tap_to_idle();

    tap_load_ir(IR_IDCODE);
    tap_scan_dr(32, '0, data);
    check(data[31:0] == IDCODE, $sformatf("IDCODE before the starts reads %h", data[31:0]));

    tap_start_stopped(1'b0, "tck stopped in Update-DR");
    tap_start_stopped(1'b1, "tck stopped one period later in Run-Test/Idle");

    // MBIST_CTRL captures busy: 1 during a run started from APB, 0 after
    apb_write(REG_MBIST_CTRL, 32'd1);
    tap_scan_dr(1, '0, data, 4);
    check(data[0] == 1'b1, "MBIST_CTRL captures 0 while MBIST is busy");
    apb_read(REG_STATUS, status);
    while (status[STATUS_MBIST_BUSY]) apb_read(REG_STATUS, status);
    tap_scan_dr(1, '0, data, 4);
    check(data[0] == 1'b0, "MBIST_CTRL captures 1 after MBIST is done");
    apb_read(REG_STATUS, status);
    check(!status[STATUS_MBIST_BUSY], "a data scan of MBIST_CTRL with bit 0 clear starts MBIST");

    // Instruction path after the starts
    tap_load_ir(IR_IDCODE);
    tap_scan_dr(32, '0, data);
    check(data[31:0] == IDCODE, $sformatf("IDCODE after the starts reads %h", data[31:0]));
    tap_load_ir(IR_BYPASS);
    pattern = '0;
    pattern[7:0] = 8'b1011_0010;
    tap_scan_dr(9, pattern, data);
    check(data[8:0] == {pattern[7:0], 1'b0}, $sformatf("BYPASS shifts %b for %b", data[8:0], pattern[7:0]));
    tap_load_ir(IR_MBIST_STATUS);
    tap_scan_dr(STATUS_BITS, '0, data);
    check(data == SCAN_BITS'(3'b010), $sformatf("MBIST_STATUS after passing runs: %s", word_text(data)));
    tap_to_idle();
    tap_scan_dr(32, '0, data);
    check(data[31:0] == IDCODE, $sformatf("IDCODE after Test-Logic-Reset reads %h", data[31:0]));
  endtask

  // ==========================================================================
  // Page length and the partial last codeword
  // ==========================================================================
  task automatic test_page_length_register();
    bit [31:0] data;
    bit        error;

    // Without the register every later check of it would fail alike
    apb_transfer(1'b0, REG_PAGE_LEN, 32'h0, 4'b0000, data, error);
    check(!error, "PAGE_LEN (0x078) is not mapped: its read ends with pslverr");
    if (error) return;
    check(data == 0, $sformatf("PAGE_LEN after reset reads %h, expected 0", data));

    apb_write(REG_PAGE_LEN, 32'd11);
    apb_expect(REG_PAGE_LEN, 32'd11, "PAGE_LEN written 11");
    apb_write(REG_PAGE_LEN, 32'd3);
    apb_expect(REG_PAGE_LEN, 32'd8, "PAGE_LEN written 3");
    apb_write(REG_PAGE_LEN, 32'd1);
    apb_expect(REG_PAGE_LEN, 32'd8, "PAGE_LEN written 1");
    apb_write(REG_PAGE_LEN, 32'd8);
    apb_expect(REG_PAGE_LEN, 32'd8, "PAGE_LEN written 8");
    apb_write(REG_PAGE_LEN, 32'd16384);
    apb_expect(REG_PAGE_LEN, 32'd16384, "PAGE_LEN written 16,384");
    apb_write(REG_PAGE_LEN, 32'd16385);
    apb_expect(REG_PAGE_LEN, 32'd16384, "PAGE_LEN written 16,385");
    apb_write(REG_PAGE_LEN, 32'h0000_7FFF);
    apb_expect(REG_PAGE_LEN, 32'd16384, "PAGE_LEN written 0x7FFF");
    apb_write(REG_PAGE_LEN, 32'hFFFF_0009);
    apb_expect(REG_PAGE_LEN, 32'd9, "PAGE_LEN written 0xFFFF_0009");
    apb_write(REG_PAGE_LEN, 32'd0);
    apb_expect(REG_PAGE_LEN, 32'd0, "PAGE_LEN written 0");

    // Byte strobes
    apb_write(REG_PAGE_LEN, 32'd11);
    apb_write(REG_PAGE_LEN, 32'h0000_0100, 4'b0010);
    apb_expect(REG_PAGE_LEN, 32'h0000_010B, "PAGE_LEN after a write of byte 1");
    apb_write(REG_PAGE_LEN, 32'h0000_FF20, 4'b0001);
    apb_expect(REG_PAGE_LEN, 32'h0000_0120, "PAGE_LEN after a write of byte 0");
    apb_write(REG_PAGE_LEN, 32'h0000_0000, 4'b0000);
    apb_expect(REG_PAGE_LEN, 32'h0000_0120, "PAGE_LEN after a write without strobes");

    // Neighbours stay unmapped
    apb_expect_unmapped(16'h070);
    apb_expect_unmapped(16'h074);
    apb_expect_unmapped(16'h07C);
    apb_expect_unmapped(16'h098);
    apb_expect_unmapped(16'h0FC);

    // An APB reset keeps it, a core reset clears it
    apb_write(REG_PAGE_LEN, 32'd11);
    apb_rst_n = 1'b0;
    #(50.0);
    apb_rst_n = 1'b1;
    apb_expect(REG_PAGE_LEN, 32'd11, "PAGE_LEN after an APB reset");
    monitor_on = 1'b0;
    core_reset(50.0);
    repeat (10) @(posedge core_clk);
    monitor_on = 1'b1;
    wait_ready("after a core reset");
    apb_expect(REG_PAGE_LEN, 32'd0, "PAGE_LEN after a core reset");
  endtask

  task automatic check_lane_results(int lane, int codewords, int failing, int tally_bit, int rises, int falls);
    bit [31:0] value;
    apb_expect(lane_register(lane, LANE_CW_COUNT), codewords, $sformatf("lane %0d CW_COUNT", lane));
    apb_expect(lane_register(lane, LANE_FAIL_COUNT), failing, $sformatf("lane %0d FAIL_COUNT", lane));
    apb_expect(lane_register(lane, LANE_LOG_COUNT), 0, $sformatf("lane %0d LOG_COUNT", lane));
    for (int index = 0; index < 32; index++) begin
      apb_read(lane_register(lane, LANE_FLIP_TALLY + 16'(4 * index)), value);
      if (index == tally_bit) begin
        check(value == rises, $sformatf("lane %0d RISE[%0d] reads %0d, expected %0d", lane, index, value, rises));
      end else if (index == 16 + tally_bit) begin
        check(value == falls, $sformatf("lane %0d FALL[%0d] reads %0d, expected %0d", lane, index - 16, value,
                                        falls));
      end else begin
        check(value == 0, $sformatf("lane %0d FLIP_TALLY[%0d] reads %0d, expected 0", lane, index, value));
      end
    end
  endtask

  task automatic check_sram(int lane, int kind, int entry, bit [31:0] low, bit [31:0] high, string name);
    bit [31:0] read_low;
    bit [31:0] read_high;
    sram_read(lane, kind, entry, read_low, read_high);
    check(read_low == low && read_high == high,
          $sformatf("lane %0d %s entry %0d reads %h_%h, expected %h_%h", lane, name, entry, read_high, read_low,
                    high, low));
  endtask

  task automatic test_page_end();
    localparam int  FLIP_BIT  = 11;
    localparam int  FLIP_BEAT = 9;
    localparam int  LIMIT     = 0;
    int             flip_lane;
    longint         page_a;
    longint         page_b;
    longint         page_c;
    longint         page_d;
    longint         page_e;
    longint         page_f;
    longint         page_g;
    longint         page_h;
    longint         page_i;
    longint         last_beat;
    bit [5:0]       step_a;
    bit [5:0]       step_b;
    bit [5:0]       step_c;
    bit [5:0]       step_d;
    bit [5:0]       step_e;
    bit [5:0]       step_f;
    bit [5:0]       step_g;
    bit [5:0]       step_h;
    bit [5:0]       step_i;

    flip_lane = LANES - 1;
    step_a = 6'd37;
    step_b = 6'd5;
    step_c = 6'd20;
    step_d = 6'd50;
    step_e = 6'd12;
    step_f = 6'd63;
    step_g = 6'd30;
    step_h = 6'd7;
    step_i = 6'd45;

    reset_all();
    wait_ready("after reset");
    test_page_length_register();

    apb_write(REG_CW_LEN, 32'd8);
    apb_write(REG_ECC_LIMIT, LIMIT);
    apb_write(REG_PAGE_LEN, 32'd11);
    apb_expect(REG_PAGE_LEN, 32'd11, "PAGE_LEN before page A");
    drive_idle(20);

    // Page A: 11 beats, the partial codeword ends at beat 10
    send_page(11, 32'h3C5A_0F01, step_a, FLIP_BEAT, flip_lane, FLIP_BIT, 1'b1, page_a, last_beat);
    want_verdicts.push_back(verdict_of(page_a + 7 + VERDICT_LATENCY, -1, 0, LIMIT));
    want_verdicts.push_back(verdict_of(last_beat + VERDICT_LATENCY, flip_lane, 1, LIMIT));
    check(last_beat == page_a + 10, "page A was not sent in 11 cycles");
    want_records.push_back(record_of(flip_lane, step_a, 1, 0, 1, 1));
    drive_idle(400);
    compare_stream("page of 11 beats with PAGE_LEN 11");

    // Beats past the page's last beat are ignored
    send_stray_beats(6);
    drive_idle(100);
    compare_stream("beats after the last beat of the page");

    // Page B with PAGE_LEN 0: the partial codeword waits for page C's start.
    // PAGE_LEN 11 written during page B acts from page C.
    apb_write(REG_PAGE_LEN, 32'd0);
    drive_idle(10);
    send_page(11, 32'h0000_0000, step_b, FLIP_BEAT, flip_lane, FLIP_BIT, 1'b0, page_b, last_beat);
    want_verdicts.push_back(verdict_of(page_b + 7 + VERDICT_LATENCY, -1, 0, LIMIT));
    drive_idle();
    apb_write(REG_PAGE_LEN, 32'd11);
    drive_idle(60);

    // Page C of one whole codeword
    send_page(8, 32'h8001_2345, step_c, -1, 0, 0, 1'b0, page_c, last_beat);
    want_verdicts.push_back(verdict_of(page_c + VERDICT_LATENCY, flip_lane, 1, LIMIT));
    want_verdicts.push_back(verdict_of(page_c + 7 + VERDICT_LATENCY, -1, 0, LIMIT));
    want_records.push_back(record_of(flip_lane, step_b, 1, 1, 1, 0));
    drive_idle(30);

    // Page D of 10 beats with PAGE_LEN 11: page E's start ends it
    send_page(10, 32'h0BAD_CAFE, step_d, FLIP_BEAT, flip_lane, FLIP_BIT, 1'b1, page_d, last_beat);
    want_verdicts.push_back(verdict_of(page_d + 7 + VERDICT_LATENCY, -1, 0, LIMIT));
    drive_idle(30);
    send_page(8, 32'h7777_0001, step_e, -1, 0, 0, 1'b0, page_e, last_beat);
    want_verdicts.push_back(verdict_of(page_e + VERDICT_LATENCY, flip_lane, 1, LIMIT));
    want_verdicts.push_back(verdict_of(page_e + 7 + VERDICT_LATENCY, -1, 0, LIMIT));
    want_records.push_back(record_of(flip_lane, step_d, 1, 3, 1, 1));
    drive_idle(400);
    compare_stream("pages ended by the next page start");

    // Page F of exactly two codewords, with gaps: its last beat ends the
    // second one, with no further verdict. Stray beats follow at once.
    apb_write(REG_PAGE_LEN, 32'd16);
    drive_idle(10);
    send_page(16, 32'h5555_AAAA, step_f, 12, flip_lane, FLIP_BIT, 1'b0, page_f, last_beat, 3);
    want_verdicts.push_back(verdict_of(page_f + 7 + 2 + VERDICT_LATENCY, -1, 0, LIMIT));
    want_verdicts.push_back(verdict_of(last_beat + VERDICT_LATENCY, flip_lane, 1, LIMIT));
    want_records.push_back(record_of(flip_lane, step_f, 1, 5, 1, 0));
    send_stray_beats(4);
    drive_idle(400);
    compare_stream("page of two whole codewords with gaps and PAGE_LEN 16");

    // Page G of the shortest length, written as 3
    apb_write(REG_PAGE_LEN, 32'd3);
    drive_idle(10);
    send_page(8, 32'hC001_D00D, step_g, 6, flip_lane, FLIP_BIT, 1'b1, page_g, last_beat);
    want_verdicts.push_back(verdict_of(page_g + 7 + VERDICT_LATENCY, flip_lane, 1, LIMIT));
    want_records.push_back(record_of(flip_lane, step_g, 0, 6, 1, 1));
    send_stray_beats(3);
    drive_idle(400);
    compare_stream("page of one codeword with PAGE_LEN 3");

    // Page H ends by its length and page I starts in the next cycle
    apb_write(REG_PAGE_LEN, 32'd11);
    drive_idle(10);
    send_page(11, 32'h2468_ACE0, step_h, FLIP_BEAT, flip_lane, FLIP_BIT, 1'b0, page_h, last_beat);
    want_verdicts.push_back(verdict_of(page_h + 7 + VERDICT_LATENCY, -1, 0, LIMIT));
    want_verdicts.push_back(verdict_of(last_beat + VERDICT_LATENCY, flip_lane, 1, LIMIT));
    want_records.push_back(record_of(flip_lane, step_h, 1, 7, 1, 0));
    send_page(8, 32'h1357_9BDF, step_i, 3, flip_lane, FLIP_BIT, 1'b1, page_i, last_beat);
    check(page_i == page_h + 11, "page I did not follow page H at once");
    want_verdicts.push_back(verdict_of(page_i + 7 + VERDICT_LATENCY, flip_lane, 1, LIMIT));
    want_records.push_back(record_of(flip_lane, step_i, 0, 8, 1, 1));
    drive_idle(400);
    compare_stream("page ended by its length and a page start in the next cycle");

    // Lane results: pages A to I give 14 codewords a lane, 7 failing in the
    // flipped lane, with four rise and three fall fails
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == flip_lane) begin
        check_lane_results(lane, 14, 7, FLIP_BIT, 4, 3);
        check_sram(lane, KIND_ERROR, 0, 32'd7, 32'd0, "error histogram");
        check_sram(lane, KIND_ERROR, 1, 32'd7, 32'd0, "error histogram");
        check_sram(lane, KIND_RETRY0, 4 * step_a + 1, 32'd1, 32'd0, "retry bank 0");
        check_sram(lane, KIND_RETRY0, 4 * step_b + 1, 32'd0, 32'd1, "retry bank 0");
        check_sram(lane, KIND_RETRY0, 4 * step_d + 1, 32'd1, 32'd0, "retry bank 0");
        check_sram(lane, KIND_RETRY0, 4 * step_f + 1, 32'd0, 32'd1, "retry bank 0");
        check_sram(lane, KIND_RETRY0, 4 * step_g, 32'd1, 32'd0, "retry bank 0");
        check_sram(lane, KIND_RETRY0, 4 * step_h + 1, 32'd0, 32'd1, "retry bank 0");
        check_sram(lane, KIND_RETRY0, 4 * step_i, 32'd1, 32'd0, "retry bank 0");
      end else begin
        check_lane_results(lane, 14, 0, FLIP_BIT, 0, 0);
        check_sram(lane, KIND_ERROR, 0, 32'd14, 32'd0, "error histogram");
        check_sram(lane, KIND_ERROR, 1, 32'd0, 32'd0, "error histogram");
      end
    end
  endtask

  // ==========================================================================
  // MBIST_STATUS captured across a core reset
  // ==========================================================================
  typedef struct {
    int lane;
    int kind;
    fault_kind_t fault;
    int addr;
    int bit_index;
  } fault_t;

  function automatic string macro_path(int lane, int kind);
    case (kind)
      KIND_COLUMN: return $sformatf("g_lane[%0d].u_lane.u_column_tally.", lane);
      KIND_RETRY0: return $sformatf("g_lane[%0d].u_lane.u_retry_hist.u_sram_bank0.", lane);
      KIND_ERROR:  return $sformatf("g_lane[%0d].u_lane.u_error_hist.", lane);
      default:     return $sformatf("g_lane[%0d].u_lane.u_fail_log.", lane);
    endcase
  endfunction

  function automatic string word_text(bit [SCAN_BITS-1:0] word);
    int fields;
    fields = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (word[3 + 18 * macro +: 18] != '0) fields++;
    end
    return $sformatf("busy %b done %b failed %b, %0d macro fields set", word[0], word[1], word[2], fields);
  endfunction

  // One core reset for each offset, each after a failing run whose done
  // the TAP has seen
  task automatic capture_sweep(bit [SCAN_BITS-1:0] failing, int first_offset, int last_offset, int offset_step,
                               realtime pause, inout bit fresh);
    bit [SCAN_BITS-1:0] data;
    bit [31:0]          status;
    string              label;
    int                 bad;
    int                 whole;
    int                 cleared;

    label = (pause > 0.0) ? " (tck stopped in Capture-DR)" : "";
    bad = 0;
    whole = 0;
    cleared = 0;
    for (int offset = first_offset; offset <= last_offset; offset += offset_step) begin
      if (!fresh) begin
        mbist_run_apb($sformatf("before the reset at %0d ns", offset), status);
        check(status[STATUS_MBIST_FAIL], $sformatf("STATUS %h before the reset at %0d ns shows no failure", status,
                                                   offset));
      end
      fresh = 1'b0;

      // Done seen on the TAP: busy, done and failed
      tap_scan_dr(3, '0, data, 4);
      check(data[2:0] == 3'b110, $sformatf("MBIST_STATUS before the reset at %0d ns starts %b", offset, data[2:0]));

      monitor_on = 1'b0;
      tap_scan_dr(STATUS_BITS, '0, data, 4, offset, pause);
      if (data == failing) begin
        whole++;
        note($sformatf("capture %0d ns after core_rst_n fell%s: the failing word", offset, label));
      end else if (data == '0) begin
        cleared++;
        note($sformatf("capture %0d ns after core_rst_n fell%s: cleared", offset, label));
      end else begin
        bad++;
        check(1'b0, $sformatf("capture %0d ns after core_rst_n fell%s: %s", offset, label, word_text(data)));
      end
      wait_ready($sformatf("after the reset at %0d ns", offset));
      monitor_on = 1'b1;
    end
    note($sformatf("captures%s: %0d the failing word, %0d cleared, %0d neither", label, whole, cleared, bad));
  endtask

  task automatic test_status_capture();
    fault_t             faults [3];
    bit [SCAN_BITS-1:0] failing;
    bit [SCAN_BITS-1:0] data;
    bit [31:0]          status;
    bit [31:0]          flags;
    int                 macro;
    bit                 fresh;
    int                 first_offset;
    int                 last_offset;
    int                 offset_step;

    if (!$value$plusargs("first_offset=%d", first_offset)) first_offset = 1;
    if (!$value$plusargs("last_offset=%d", last_offset)) last_offset = 65;
    if (!$value$plusargs("offset_step=%d", offset_step)) offset_step = 4;

    // One stuck cell in a deep and two in shallow macros. A single faulty
    // cell fails first at its own address and bit in every march element.
    faults[0] = '{0, KIND_ERROR, FAULT_STUCK_1, 77, 9};
    faults[1] = '{LANES - 1, KIND_LOG, FAULT_STUCK_0, 200, 40};
    faults[2] = '{LANES - 1, KIND_COLUMN, FAULT_STUCK_1, 1500, 37};

    failing = '0;
    failing[1] = 1'b1;
    failing[2] = 1'b1;
    flags = '0;
    foreach (faults[index]) begin
      add_fault(macro_path(faults[index].lane, faults[index].kind), faults[index].fault, faults[index].addr,
                faults[index].bit_index);
      macro = 5 * faults[index].lane + faults[index].kind;
      flags[macro] = 1'b1;
      failing[3 + 18 * macro] = 1'b1;
      failing[3 + 18 * macro + 1 +: 11] = 11'(faults[index].addr);
      failing[3 + 18 * macro + 12 +: 6] = 6'(faults[index].bit_index);
    end

    reset_all();
    wait_ready("after reset");
    tap_to_idle();
    tap_load_ir(IR_MBIST_STATUS);

    // The failing run, read whole from APB and the TAP before any reset
    mbist_run_apb("with stuck cells", status);
    check(status[STATUS_MBIST_FAIL], $sformatf("STATUS %h after a run with stuck cells shows no failure", status));
    apb_expect(REG_MBIST_FAIL, flags, "MBIST_FAIL");
    foreach (faults[index]) begin
      macro = 5 * faults[index].lane + faults[index].kind;
      apb_expect(REG_MBIST_RESULT + 16'(4 * macro),
                 {1'b1, 9'd0, 6'(faults[index].bit_index), 5'd0, 11'(faults[index].addr)},
                 $sformatf("MBIST_RESULT[%0d]", macro));
    end
    tap_scan_dr(STATUS_BITS, '0, data, 4);
    check(data == failing, $sformatf("MBIST_STATUS after the failing run: %s, expected %s", word_text(data),
                                     word_text(failing)));

    fresh = 1'b1;
    capture_sweep(failing, first_offset, last_offset, offset_step, 0.0, fresh);

    // tck stopped in Capture-DR from before the reset until the capture
    capture_sweep(failing, first_offset, last_offset, 4 * offset_step, 200.0, fresh);

    // The results stay cleared after the last reset
    tap_scan_dr(STATUS_BITS, '0, data, 4);
    check(data == '0, $sformatf("MBIST_STATUS after the last reset: %s", word_text(data)));
    apb_expect(REG_MBIST_FAIL, 32'd0, "MBIST_FAIL after the last reset");
  endtask

  // ==========================================================================
  // MBIST_STATUS captured at the second tck edge after a core reset
  // ==========================================================================
  // tck stops low in Select-DR for the whole reset and restarts into
  // Capture-DR, so that the capture falls on the second tck edge after the
  // release. The synchronized done still holds the failing run's value at
  // that edge, and only the TAP's core reset synchronizer hides it.
  task automatic test_release_capture();
    realtime            restarts [2];
    bit [SCAN_BITS-1:0] failing;
    bit [SCAN_BITS-1:0] data;
    bit [31:0]          status;
    string              label;

    restarts = '{10.0, 500.0};
    add_fault(macro_path(0, KIND_ERROR), FAULT_STUCK_1, 77, 9);
    failing = '0;
    failing[1] = 1'b1;
    failing[2] = 1'b1;
    failing[3 + 18 * KIND_ERROR] = 1'b1;
    failing[3 + 18 * KIND_ERROR + 1 +: 11] = 11'd77;
    failing[3 + 18 * KIND_ERROR + 12 +: 6] = 6'd9;

    reset_all();
    wait_ready("after reset");
    tap_to_idle();
    tap_load_ir(IR_MBIST_STATUS);

    foreach (restarts[index]) begin
      mbist_run_apb($sformatf("before the reset of restart %0d", index), status);
      check(status[STATUS_MBIST_FAIL], $sformatf("STATUS %h after a run with a stuck cell shows no failure", status));
      tap_scan_dr(STATUS_BITS, '0, data, 4);
      check(data == failing, $sformatf("MBIST_STATUS before the reset: %s, expected %s", word_text(data),
                                       word_text(failing)));

      // Select-DR, then the reset with tck stopped
      monitor_on = 1'b0;
      tap_move(1'b1);
      #(20.0);
      core_reset(50.0);
      #(restarts[index]);

      // Capture-DR at the first edge, the capture at the second
      data = '0;
      tap_move(1'b0);
      tap_move(1'b0);
      for (int position = 0; position < STATUS_BITS; position++) begin
        tap_step(position == STATUS_BITS - 1, 1'b0, data[position]);
      end
      tap_move(1'b1);
      tap_move(1'b0);

      // Either whole word is allowed, but no mix of the two
      label = $sformatf("capture at the second tck edge after the release, tck restarted %0.0f ns after it",
                        restarts[index]);
      if (data == failing) begin
        note($sformatf("%s: the failing word", label));
      end else if (data == '0) begin
        note($sformatf("%s: cleared", label));
      end else begin
        check(1'b0, $sformatf("%s: %s", label, word_text(data)));
      end

      wait_ready($sformatf("after the reset of restart %0d", index));
      monitor_on = 1'b1;
    end

    tap_scan_dr(STATUS_BITS, '0, data, 4);
    check(data == '0, $sformatf("MBIST_STATUS after the last reset: %s", word_text(data)));
  endtask

  // ==========================================================================
  // MBIST_STATUS captured across an MBIST start with tck stopped
  // ==========================================================================
  // tck stops low before the capture edge with a failing run's results in
  // place, MBIST starts, and tck restarts some core cycles later. The core
  // clears the results 256 cycles after the start, so the shorter waits meet
  // the old results and the longer ones cleared results.
  typedef enum int {
    PARK_CAPTURE,
    PARK_SELECT,
    PARK_PAUSE,
    PARK_TAP_START
  } park_t;

  function automatic string park_text(park_t park);
    case (park)
      PARK_CAPTURE: return "tck stopped in Capture-DR";
      PARK_SELECT:  return "tck stopped in Select-DR";
      PARK_PAUSE:   return "tck stopped in Capture-DR, shift through Pause-DR";
      default:      return "start from the TAP, tck stopped in Update-DR";
    endcase
  endfunction

  // The results of the failing run, over APB and on a capture with tck
  // running
  task automatic check_failing_results(fault_t faults [3], bit [SCAN_BITS-1:0] failing, bit [31:0] flags,
                                       string when);
    bit [SCAN_BITS-1:0] data;
    int                 macro;
    apb_expect(REG_MBIST_FAIL, flags, $sformatf("MBIST_FAIL %s", when));
    foreach (faults[index]) begin
      macro = 5 * faults[index].lane + faults[index].kind;
      apb_expect(REG_MBIST_RESULT + 16'(4 * macro),
                 {1'b1, 9'd0, 6'(faults[index].bit_index), 5'd0, 11'(faults[index].addr)},
                 $sformatf("MBIST_RESULT[%0d] %s", macro, when));
    end
    tap_scan_dr(STATUS_BITS, '0, data, 4);
    check(data == failing, $sformatf("MBIST_STATUS %s: %s, expected %s", when, word_text(data), word_text(failing)));
  endtask

  // One start and one capture after it, then the end of that run
  task automatic start_capture_once(park_t park, int waits, fault_t faults [3], bit [SCAN_BITS-1:0] failing,
                                    bit [31:0] flags, inout int whole, inout int busy);
    bit [SCAN_BITS-1:0] data;
    bit [31:0]          status;
    bit                 unused;
    bit                 error;
    longint             start;
    string              label;

    label = $sformatf("capture %0d cycles after the start (%s)", waits, park_text(park));

    // Start with tck stopped
    if (park == PARK_TAP_START) begin
      tap_load_ir(IR_MBIST_CTRL);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_step(1'b1, 1'b1, unused);
      tap_move(1'b1);
    end else begin
      tap_move(1'b1);
      if (park != PARK_SELECT) tap_move(1'b0);
      apb_write(REG_MBIST_CTRL, 32'd1);
    end
    start = cycle;
    while (cycle - start < waits) @(posedge core_clk);

    // Restart, the capture and the shift
    data = '0;
    case (park)
      PARK_CAPTURE: begin
        tap_move(1'b0);
      end
      PARK_SELECT: begin
        tap_move(1'b0);
        tap_move(1'b0);
      end
      PARK_PAUSE: begin
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
      default: begin
        tap_move(1'b0);
        tap_load_ir(IR_MBIST_STATUS);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
      end
    endcase
    for (int position = 0; position < STATUS_BITS; position++) begin
      tap_step(position == STATUS_BITS - 1, 1'b0, data[position]);
    end
    tap_move(1'b1);
    tap_move(1'b0);

    // The run must still be going, or the capture tests nothing
    apb_read(REG_STATUS, status);
    check(status[STATUS_MBIST_BUSY] && !status[STATUS_MBIST_DONE],
          $sformatf("%s: STATUS %h after the shift, MBIST not busy", label, status));

    // The failing word, or busy 1 with done, failed and every field 0
    if (data == failing) begin
      whole++;
      note($sformatf("%s: the failing word", label));
    end else if (data == SCAN_BITS'(1)) begin
      busy++;
      note($sformatf("%s: busy", label));
    end else begin
      check(1'b0, $sformatf("%s: %s", label, word_text(data)));
    end

    // The run ends with the same results, and the capture shows them again
    status = '0;
    error = 1'b1;
    while ((error || status[STATUS_MBIST_BUSY] || !status[STATUS_MBIST_DONE]) && cycle - start < 30000) begin
      apb_transfer(1'b0, REG_STATUS, 32'h0, 4'b0000, status, error);
    end
    check(!error && status[STATUS_MBIST_DONE] && !status[STATUS_MBIST_BUSY] && status[STATUS_MBIST_FAIL],
          $sformatf("%s: MBIST not done and failed 30,000 cycles after the start (STATUS %h)", label, status));
    check_failing_results(faults, failing, flags, $sformatf("after the run of the %s", label));
  endtask

  task automatic test_start_capture();
    fault_t             faults [3];
    park_t              parks [4];
    int                 waits [6];
    bit [SCAN_BITS-1:0] failing;
    bit [31:0]          status;
    bit [31:0]          flags;
    int                 macro;
    int                 whole;
    int                 busy;

    parks = '{PARK_CAPTURE, PARK_SELECT, PARK_PAUSE, PARK_TAP_START};
    waits = '{100, 200, 300, 600, 1000, 3000};

    // Stuck cells in a deep and two shallow macros
    faults[0] = '{0, KIND_ERROR, FAULT_STUCK_1, 77, 9};
    faults[1] = '{LANES - 1, KIND_LOG, FAULT_STUCK_0, 200, 40};
    faults[2] = '{LANES - 1, KIND_COLUMN, FAULT_STUCK_1, 1500, 37};

    failing = '0;
    failing[1] = 1'b1;
    failing[2] = 1'b1;
    flags = '0;
    foreach (faults[index]) begin
      add_fault(macro_path(faults[index].lane, faults[index].kind), faults[index].fault, faults[index].addr,
                faults[index].bit_index);
      macro = 5 * faults[index].lane + faults[index].kind;
      flags[macro] = 1'b1;
      failing[3 + 18 * macro] = 1'b1;
      failing[3 + 18 * macro + 1 +: 11] = 11'(faults[index].addr);
      failing[3 + 18 * macro + 12 +: 6] = 6'(faults[index].bit_index);
    end

    reset_all();
    wait_ready("after reset");
    tap_to_idle();
    tap_load_ir(IR_MBIST_STATUS);

    mbist_run_apb("with stuck cells", status);
    check(status[STATUS_MBIST_FAIL], $sformatf("STATUS %h after a run with stuck cells shows no failure", status));
    check_failing_results(faults, failing, flags, "after the first failing run");

    // Starts from APB with tck stopped before the capture, then from the
    // TAP with tck stopped after the start
    foreach (parks[kind]) begin
      whole = 0;
      busy = 0;
      foreach (waits[index]) begin
        if (parks[kind] == PARK_TAP_START && waits[index] != 300 && waits[index] != 3000) continue;
        start_capture_once(parks[kind], waits[index], faults, failing, flags, whole, busy);
      end
      note($sformatf("captures with %s: %0d the failing word, %0d busy", park_text(parks[kind]), whole, busy));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    monitor_on = 1'b0;
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.666;
    note($sformatf("%0d lanes, core_clk %0.3f ns", LANES, period_ns));
    case (test_name)
      "tap_start":       test_tap_start();
      "page_end":        test_page_end();
      "status_capture":  test_status_capture();
      "release_capture": test_release_capture();
      "start_capture":   test_start_capture();
      default:           check(1'b0, $sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
