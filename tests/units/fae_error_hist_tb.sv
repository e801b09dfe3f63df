// ============================================================================
// fae_error_hist_tb.sv: unit testbench of the error-count histogram
// ============================================================================

`timescale 1ns/1ps

module fae_error_hist_tb;

  import fae_pkg::*;

  localparam int      BINS            = 1 << HIST_ADDR_BITS;
  localparam realtime PERIOD_NS       = 0.666;
  localparam int      PIPELINE_REACH  = 24;
  localparam int      ACCESS_TIMEOUT  = 200;
  localparam int      WATCHDOG_CYCLES = 400000;
  localparam int      NO_BIN          = -1;

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic                         clk;
  logic                         reset_n;
  logic                         event_valid;
  logic [HIST_ADDR_BITS-1:0]    event_bin;
  logic                         clear_valid;
  logic [HIST_ADDR_BITS-1:0]    clear_addr;
  logic                         clear_accept;
  logic                         access_request;
  logic                         access_write;
  logic [HIST_ADDR_BITS-1:0]    access_addr;
  logic [HIST_BITS-1:0]         access_wdata;
  logic                         access_done;
  logic [63:0]                  access_rdata;
  logic [HIST_BITS-1:0]         macro_rdata;

  fae_error_hist u_error_hist (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (1'b0),
`ifdef UNIT_CLOCK_GATE
    .scan_en        (1'b0),
`endif
    .hold           (1'b0),
    .event_valid    (event_valid),
    .event_bin      (event_bin),
    .clear_valid    (clear_valid),
    .clear_addr     (clear_addr),
    .clear_accept   (clear_accept),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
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
  logic [HIST_BITS-1:0] model [BINS];
  int                   checks = 0;
  int                   mismatches = 0;
  int                   reserved_bin = NO_BIN;
  int                   access_open = 0;

  // The first 20 mismatches are printed, and the summary counts them all
  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 20) $display("[%0d] MISMATCH %s", cycle, text);
  endfunction

  function automatic logic [HIST_BITS-1:0] increment(logic [HIST_BITS-1:0] count);
    return (&count) ? count : count + 1'b1;
  endfunction

  // Inputs change on the falling edge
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

  // access_done only answers a request, and clear_accept only a clear
  always @(negedge clk) begin
    settle();
    if (reset_n && access_done && access_open == 0) mismatch("access_done without a request");
    if (reset_n && clear_accept && !clear_valid) mismatch("clear_accept without a clear");
  end

  // ==========================================================================
  // Operations at the ports
  // ==========================================================================
  task automatic reset_unit();
    reset_n = 1'b0;
    idle(8);
    reset_n = 1'b1;
    idle(2);
  endtask

  task automatic clear_bin(int bin);
    int waited;
    bit accepted;
    clear_valid = 1'b1;
    clear_addr = HIST_ADDR_BITS'(bin);
    waited = 0;
    do begin
      settle();
      accepted = clear_accept;
      next_cycle();
      waited++;
    end while (!accepted && waited < ACCESS_TIMEOUT);
    if (!accepted) mismatch($sformatf("clear of bin %0d not accepted", bin));
    clear_valid = 1'b0;
    model[bin] = '0;
  endtask

  task automatic access(bit write, int bin, logic [HIST_BITS-1:0] data, output logic [63:0] rdata);
    int waited;
    access_open++;
    access_request = 1'b1;
    access_write = write;
    access_addr = HIST_ADDR_BITS'(bin);
    access_wdata = data;
    next_cycle();
    access_request = 1'b0;
    access_write = 1'bx;
    access_wdata = 'x;
    waited = 0;
    settle();
    while (access_done !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      next_cycle();
      settle();
      waited++;
    end
    rdata = access_rdata;
    if (access_done !== 1'b1) mismatch($sformatf("%s of bin %0d does not end", write ? "write" : "read", bin));
    next_cycle();
    access_open--;
  endtask

  task automatic write_bin(int bin, logic [HIST_BITS-1:0] value);
    logic [63:0] unused;
    access(1'b1, bin, value, unused);
    model[bin] = value;
  endtask

  task automatic check_bin(int bin);
    logic [63:0] rdata;
    access(1'b0, bin, '0, rdata);
    checks++;
    if (rdata !== {32'd0, model[bin]}) begin
      mismatch($sformatf("bin %0d reads %h, model %h", bin, rdata, {32'd0, model[bin]}));
    end
  endtask

  task automatic check_all_bins();
    for (int bin = 0; bin < BINS; bin++) check_bin(bin);
  endtask

  // One codeword end. The lane sends at most two in any 8 cycles, so events
  // here are at least 4 cycles apart.
  task automatic send_event(int bin);
    event_valid = 1'b1;
    event_bin = HIST_ADDR_BITS'(bin);
    model[bin] = increment(model[bin]);
    next_cycle();
    event_valid = 1'b0;
    event_bin = 'x;
    idle(3);
  endtask

  function automatic int random_bin();
    int bin;
    case ($urandom_range(9))
      0:       bin = 0;
      1:       bin = BINS - 1;
      2:       bin = $urandom_range(7);
      default: bin = $urandom_range(BINS - 1);
    endcase
    return bin;
  endfunction

  // Events at random spacing, avoiding the bin that an access or clear holds
  task automatic event_stream(int count);
    int bin;
    for (int index = 0; index < count; index++) begin
      idle($urandom_range(0, 6));
      do bin = random_bin(); while (bin == reserved_bin);
      send_event(bin);
    end
  endtask

  // A bin is taken from the event stream for the length of an access or
  // clear, after the updates already sent to it have passed the pipeline
  task automatic reserve(int bin);
    reserved_bin = bin;
    idle(PIPELINE_REACH);
  endtask

  task automatic release_bin();
    reserved_bin = NO_BIN;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    reset_n = 1'b0;
    event_valid = 1'b0;
    event_bin = '0;
    clear_valid = 1'b0;
    clear_addr = '0;
    access_request = 1'b0;
    access_write = 1'b0;
    access_addr = '0;
    access_wdata = '0;
    next_cycle();
    reset_unit();

    // Memory clear after reset
    for (int bin = 0; bin < BINS; bin++) clear_bin(bin);
    check_all_bins();

    // Updates after a register write. The write's data must not reach the
    // updates: an even value and an odd one other than 1.
    write_bin(10, 32'h0000_0100);
    for (int index = 0; index < 5; index++) send_event(10);
    for (int index = 0; index < 3; index++) send_event(11);
    idle(PIPELINE_REACH);
    check_bin(10);
    check_bin(11);
    write_bin(12, 32'h0000_0007);
    for (int index = 0; index < 4; index++) send_event(12);
    send_event(0);
    send_event(255);
    idle(PIPELINE_REACH);
    check_bin(12);
    check_bin(0);
    check_bin(255);

    // Updates after a register read
    check_bin(20);
    for (int index = 0; index < 6; index++) send_event(20);
    send_event(255);
    idle(PIPELINE_REACH);
    check_bin(20);
    check_bin(255);

    // Saturation at the largest count
    write_bin(30, 32'hFFFF_FFFD);
    write_bin(31, 32'hFFFF_FFFF);
    for (int index = 0; index < 4; index++) send_event(30);
    send_event(31);
    idle(PIPELINE_REACH);
    check_bin(30);
    check_bin(31);

    // Every bin written, then random updates
    for (int bin = 0; bin < BINS; bin++) begin
      write_bin(bin, ($urandom_range(3) == 0) ? 32'hFFFF_FFFE : 32'($urandom_range(1 << 20)));
    end
    event_stream(3000);
    idle(PIPELINE_REACH);
    check_all_bins();

    // Accesses and clears under updates, each on a bin that the updates
    // leave alone while it runs
    fork
      event_stream(4000);
      begin
        for (int index = 0; index < 300; index++) begin
          int bin;
          bin = random_bin();
          reserve(bin);
          case ($urandom_range(3))
            0:       write_bin(bin, $urandom());
            1:       write_bin(bin, 32'(2 * $urandom_range(1 << 16)));
            2:       clear_bin(bin);
            default: check_bin(bin);
          endcase
          release_bin();
          idle($urandom_range(0, 20));
        end
      end
    join
    idle(PIPELINE_REACH);
    check_all_bins();

    // Reset with the unit idle, then the memory clear and updates again
    reset_unit();
    for (int bin = 0; bin < BINS; bin++) clear_bin(bin);
    event_stream(500);
    idle(PIPELINE_REACH);
    check_all_bins();

    $display("fae_error_hist_tb: %0d checks, %0d mismatches, %0d cycles", checks, mismatches, cycle);
    if (mismatches != 0 || checks == 0) begin
      $error("%0d mismatches", mismatches);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
