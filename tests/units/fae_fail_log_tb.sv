// ============================================================================
// fae_fail_log_tb.sv: unit testbench of the fail record FIFO
// ============================================================================

`timescale 1ns/1ps

module fae_fail_log_tb;

  import fae_pkg::*;

  localparam int      ENTRIES         = 1 << HIST_ADDR_BITS;
  localparam int      DROP_LIMIT      = (1 << DROP_BITS) - 1;
  localparam realtime PERIOD_NS       = 0.666;
  localparam int      QUIET_CYCLES    = 2;
  localparam int      ACCESS_TIMEOUT  = 200;
  localparam int      DRAIN_TIMEOUT   = 20000;
  localparam int      WATCHDOG_CYCLES = 1000000;

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic                         clk;
  logic                         reset_n;
  logic                         log_flush;
  logic                         counter_clear;
  logic                         record_valid;
  logic [RECORD_BITS-1:0]       record;
  logic                         head_valid;
  logic [RECORD_BITS-1:0]       head_record;
  logic                         head_pop;
  logic                         clear_valid;
  logic [HIST_ADDR_BITS-1:0]    clear_addr;
  logic                         clear_accept;
  logic                         access_request;
  logic [HIST_ADDR_BITS-1:0]    access_addr;
  logic                         access_done;
  logic [63:0]                  access_rdata;
  logic [LOG_COUNT_BITS-1:0]    log_count;
  logic [COUNTER_BITS-1:0]      log_drop;
  logic [RECORD_BITS-1:0]       macro_rdata;

  fae_fail_log u_fail_log (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (1'b0),
`ifdef UNIT_CLOCK_GATE
    .scan_en        (1'b0),
`endif
    .hold           (1'b0),
    .log_flush      (log_flush),
    .counter_clear  (counter_clear),
    .record_valid   (record_valid),
    .record         (record),
    .head_valid     (head_valid),
    .head_record    (head_record),
    .head_pop       (head_pop),
    .clear_valid    (clear_valid),
    .clear_addr     (clear_addr),
    .clear_accept   (clear_accept),
    .access_request (access_request),
    .access_addr    (access_addr),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .log_count      (log_count),
    .log_drop       (log_drop),
    .mbist_active   (1'b0),
    .mbist_ce       (1'b0),
    .mbist_we       (1'b0),
    .mbist_addr     ('0),
    .mbist_wdata    ('0),
    .macro_rdata    (macro_rdata)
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
  // Model and reporting
  // ==========================================================================
  logic [RECORD_BITS-1:0] stored [$];
  logic [RECORD_BITS-1:0] entry [ENTRIES];
  int                     written = 0;
  int                     offered = 0;
  int                     drops = 0;
  bit                     overflow = 1'b0;
  longint                 last_change = 0;
  int                     checks = 0;
  int                     count_checks = 0;
  int                     mismatches = 0;
  int                     pop_percent = 0;
  bit                     access_open = 1'b0;

  // The first 20 mismatches are printed, and the summary counts them all
  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 20) $display("[%0d] MISMATCH %s", cycle, text);
  endfunction

  function automatic logic [COUNTER_BITS-1:0] expected_drop();
    return {overflow, {(COUNTER_BITS - 1 - DROP_BITS){1'b0}}, DROP_BITS'(drops)};
  endfunction

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  // Outputs are read a quarter period after the inputs change
  task automatic settle();
    #(PERIOD_NS / 4.0);
  endtask

  // ==========================================================================
  // Monitor and record stream consumer
  // ==========================================================================
  // LOG_COUNT and LOG_DROP are compared in every cycle that comes at least
  // two cycles after the last record, pop or counter clear, so a count that
  // moves on its own is seen at once. The consumer then takes the head
  // record in a random share of the cycles in which it is offered. Both sit
  // in one block, so that a pop never reaches the model before the compare.
  always @(negedge clk) begin
    head_pop <= 1'b0;
    settle();
    if (reset_n && cycle - last_change >= QUIET_CYCLES) begin
      count_checks++;
      if (log_count !== LOG_COUNT_BITS'(stored.size())) begin
        mismatch($sformatf("log_count %0d, model %0d", log_count, stored.size()));
      end
      if (log_drop !== expected_drop()) begin
        mismatch($sformatf("log_drop %h, model %h (%0d drops of %0d records)", log_drop, expected_drop(), drops,
                           offered));
      end
    end
    if (reset_n && access_done && !access_open) mismatch("access_done without a request");
    if (reset_n && clear_accept && !clear_valid) mismatch("clear_accept without a clear");

    if (reset_n && head_valid === 1'b1 && $urandom_range(99) < pop_percent) begin
      checks++;
      if (stored.size() == 0) begin
        mismatch($sformatf("head record %h offered with the log empty", head_record));
      end else begin
        if (head_record !== stored[0]) mismatch($sformatf("head record %h, model %h", head_record, stored[0]));
        void'(stored.pop_front());
      end
      head_pop <= 1'b1;
      last_change = cycle;
    end
  end

  // ==========================================================================
  // Operations at the ports
  // ==========================================================================
  task automatic reset_unit();
    reset_n = 1'b0;
    idle(8);
    reset_n = 1'b1;
    stored.delete();
    written = 0;
    drops = 0;
    overflow = 1'b0;
    last_change = cycle;
    idle(2);
  endtask

  task automatic clear_entry(int index);
    int waited;
    bit accepted;
    clear_valid = 1'b1;
    clear_addr = HIST_ADDR_BITS'(index);
    waited = 0;
    do begin
      settle();
      accepted = clear_accept;
      next_cycle();
      waited++;
    end while (!accepted && waited < ACCESS_TIMEOUT);
    if (!accepted) mismatch($sformatf("clear of entry %0d not accepted", index));
    clear_valid = 1'b0;
    entry[index] = '0;
  endtask

  task automatic check_entry(int index);
    int waited;
    access_open = 1'b1;
    access_request = 1'b1;
    access_addr = HIST_ADDR_BITS'(index);
    next_cycle();
    access_request = 1'b0;
    access_addr = 'x;
    waited = 0;
    settle();
    while (access_done !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      next_cycle();
      settle();
      waited++;
    end
    checks++;
    if (access_done !== 1'b1) begin
      mismatch($sformatf("read of entry %0d does not end", index));
    end else if (access_rdata !== entry[index]) begin
      mismatch($sformatf("entry %0d reads %h, model %h", index, access_rdata, entry[index]));
    end
    next_cycle();
    access_open = 1'b0;
  endtask

  // One failing codeword. The lane ends at most two codewords in any 8
  // cycles, so records here are at least 4 cycles apart.
  task automatic send_record(int gap);
    logic [RECORD_BITS-1:0] value;
    value = {$urandom(), $urandom()};
    record_valid = 1'b1;
    record = value;
    offered++;
    if (stored.size() < ENTRIES) begin
      stored.push_back(value);
      entry[written % ENTRIES] = value;
      written++;
    end else begin
      if (drops < DROP_LIMIT) drops++;
      overflow = 1'b1;
    end
    last_change = cycle;
    next_cycle();
    record_valid = 1'b0;
    record = 'x;
    idle(gap < 3 ? 3 : gap);
  endtask

  task automatic pulse_counter_clear();
    counter_clear = 1'b1;
    drops = 0;
    overflow = 1'b0;
    last_change = cycle;
    next_cycle();
    counter_clear = 1'b0;
    idle(QUIET_CYCLES + 2);
  endtask

  task automatic drain();
    int waited;
    pop_percent = 100;
    waited = 0;
    while (stored.size() != 0 && waited < DRAIN_TIMEOUT) begin
      next_cycle();
      waited++;
    end
    if (stored.size() != 0) mismatch($sformatf("%0d records still in the log after draining", stored.size()));
    pop_percent = 0;
    idle(8);
  endtask

  task automatic fill();
    while (stored.size() < ENTRIES) send_record($urandom_range(3, 6));
  endtask

  task automatic drop_records(int count);
    repeat (count) send_record($urandom_range(3, 6));
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    reset_n = 1'b0;
    log_flush = 1'b0;
    counter_clear = 1'b0;
    record_valid = 1'b0;
    record = '0;
    head_pop = 1'b0;
    clear_valid = 1'b0;
    clear_addr = '0;
    access_request = 1'b0;
    access_addr = '0;
    next_cycle();
    reset_unit();

    // Memory clear after reset
    for (int index = 0; index < ENTRIES; index++) clear_entry(index);
    check_entry(0);
    check_entry(1);
    check_entry(ENTRIES - 1);

    // Records in and out, the log kept below full
    pop_percent = 40;
    for (int index = 0; index < 700; index++) begin
      if (index % 100 == 50) pop_percent = 0;
      if (index % 100 == 90) pop_percent = 40;
      if (stored.size() < ENTRIES - 8) send_record($urandom_range(3, 12));
      else idle(4);
    end
    drain();
    check_entry(0);
    check_entry(ENTRIES - 1);
    for (int index = 0; index < 20; index++) check_entry($urandom_range(ENTRIES - 1));

    // Full log with nothing taken: drops past bit 13 of the count and on to
    // saturation, with entry reads while records are dropped
    fill();
    drop_records(8191);
    check_entry(written % ENTRIES);
    drop_records(2);
    check_entry((written - 1) % ENTRIES);
    drop_records(DROP_LIMIT - 8193 - 1);
    drop_records(1);
    drop_records(300);
    if (drops != DROP_LIMIT) mismatch($sformatf("model counts %0d drops, not the saturated %0d", drops, DROP_LIMIT));
    idle(50);

    // The kept records leave in order, and the drop count holds
    drain();
    idle(50);

    // Counter clear, then a second overflow counts from zero
    pulse_counter_clear();
    fill();
    drop_records(10);
    idle(20);
    drain();

    $display("fae_fail_log_tb: %0d checks and %0d count checks, %0d mismatches, %0d records, %0d cycles", checks,
             count_checks, mismatches, offered, cycle);
    if (mismatches != 0 || checks == 0 || count_checks == 0) begin
      $error("%0d mismatches", mismatches);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
