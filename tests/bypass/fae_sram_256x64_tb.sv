// ============================================================================
// fae_sram_256x64_tb.sv: testbench of the 256x64 SRAM wrapper
// ============================================================================

`timescale 1ns/1ps

module fae_sram_256x64_tb;

  localparam int      WIDTH       = 64;
  localparam int      ADDR_WIDTH  = 8;
  localparam realtime WATCHDOG_NS = 50000.0;

  logic                  clk;
  logic                  mbist_active;
  logic                  test_mode;
  logic                  func_ce;
  logic                  func_we;
  logic [ADDR_WIDTH-1:0] func_addr;
  logic [WIDTH-1:0]      func_wdata;
  logic                  mbist_ce;
  logic                  mbist_we;
  logic [ADDR_WIDTH-1:0] mbist_addr;
  logic [WIDTH-1:0]      mbist_wdata;
  logic [WIDTH-1:0]      rdata;
  logic                  done;
  int                    failures;
  int                    checks;
  real                   period_ns;

  fae_sram_256x64 dut (
    .clk          (clk),
    .mbist_active (mbist_active),
    .test_mode    (test_mode),
    .func_ce      (func_ce),
    .func_we      (func_we),
    .func_addr    (func_addr),
    .func_wdata   (func_wdata),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .rdata        (rdata)
  );

  fae_sram_bypass_check #(
    .WIDTH      (WIDTH),
    .ADDR_WIDTH (ADDR_WIDTH),
    .NAME       ("fae_sram_256x64"),
    .MACRO_PATH ("dut.u_macro.")
  ) u_check (
    .clk          (clk),
    .start        (1'b1),
    .mbist_active (mbist_active),
    .test_mode    (test_mode),
    .func_ce      (func_ce),
    .func_we      (func_we),
    .func_addr    (func_addr),
    .func_wdata   (func_wdata),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .rdata        (rdata),
    .done         (done),
    .failures     (failures),
    .checks       (checks)
  );

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.666;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Verdict
  initial begin
    wait (done === 1'b1);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches in %0d checks", failures, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: still running after %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
