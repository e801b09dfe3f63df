// ============================================================================
// fae_sram_bypass_tb.sv: test-mode bypass testbench of the SRAM wrappers
// ============================================================================

`timescale 1ns/1ps

module fae_sram_bypass_tb;

  localparam realtime WATCHDOG_NS = 100000.0;

  logic clk;
  real  period_ns;

  // The wrappers are checked one after the other, because each loads its
  // own stuck cells into the one fault table that all macro models read.

  // ==========================================================================
  // 2048x39
  // ==========================================================================
  logic        mbist_active_2048x39;
  logic        test_mode_2048x39;
  logic        func_ce_2048x39;
  logic        func_we_2048x39;
  logic [10:0] func_addr_2048x39;
  logic [38:0] func_wdata_2048x39;
  logic        mbist_ce_2048x39;
  logic        mbist_we_2048x39;
  logic [10:0] mbist_addr_2048x39;
  logic [38:0] mbist_wdata_2048x39;
  logic [38:0] rdata_2048x39;
  logic        done_2048x39;
  int          failures_2048x39;
  int          checks_2048x39;

  fae_sram_2048x39 u_sram_2048x39 (
    .clk          (clk),
    .mbist_active (mbist_active_2048x39),
    .test_mode    (test_mode_2048x39),
    .func_ce      (func_ce_2048x39),
    .func_we      (func_we_2048x39),
    .func_addr    (func_addr_2048x39),
    .func_wdata   (func_wdata_2048x39),
    .mbist_ce     (mbist_ce_2048x39),
    .mbist_we     (mbist_we_2048x39),
    .mbist_addr   (mbist_addr_2048x39),
    .mbist_wdata  (mbist_wdata_2048x39),
    .rdata        (rdata_2048x39)
  );

  fae_sram_bypass_check #(
    .WIDTH      (39),
    .ADDR_WIDTH (11),
    .NAME       ("fae_sram_2048x39"),
    .MACRO_PATH ("u_sram_2048x39.u_macro.")
  ) u_check_2048x39 (
    .clk          (clk),
    .start        (1'b1),
    .mbist_active (mbist_active_2048x39),
    .test_mode    (test_mode_2048x39),
    .func_ce      (func_ce_2048x39),
    .func_we      (func_we_2048x39),
    .func_addr    (func_addr_2048x39),
    .func_wdata   (func_wdata_2048x39),
    .mbist_ce     (mbist_ce_2048x39),
    .mbist_we     (mbist_we_2048x39),
    .mbist_addr   (mbist_addr_2048x39),
    .mbist_wdata  (mbist_wdata_2048x39),
    .rdata        (rdata_2048x39),
    .done         (done_2048x39),
    .failures     (failures_2048x39),
    .checks       (checks_2048x39)
  );

  // ==========================================================================
  // 256x64
  // ==========================================================================
  logic        mbist_active_256x64;
  logic        test_mode_256x64;
  logic        func_ce_256x64;
  logic        func_we_256x64;
  logic [7:0]  func_addr_256x64;
  logic [63:0] func_wdata_256x64;
  logic        mbist_ce_256x64;
  logic        mbist_we_256x64;
  logic [7:0]  mbist_addr_256x64;
  logic [63:0] mbist_wdata_256x64;
  logic [63:0] rdata_256x64;
  logic        done_256x64;
  int          failures_256x64;
  int          checks_256x64;

  fae_sram_256x64 u_sram_256x64 (
    .clk          (clk),
    .mbist_active (mbist_active_256x64),
    .test_mode    (test_mode_256x64),
    .func_ce      (func_ce_256x64),
    .func_we      (func_we_256x64),
    .func_addr    (func_addr_256x64),
    .func_wdata   (func_wdata_256x64),
    .mbist_ce     (mbist_ce_256x64),
    .mbist_we     (mbist_we_256x64),
    .mbist_addr   (mbist_addr_256x64),
    .mbist_wdata  (mbist_wdata_256x64),
    .rdata        (rdata_256x64)
  );

  fae_sram_bypass_check #(
    .WIDTH      (64),
    .ADDR_WIDTH (8),
    .NAME       ("fae_sram_256x64"),
    .MACRO_PATH ("u_sram_256x64.u_macro.")
  ) u_check_256x64 (
    .clk          (clk),
    .start        (done_2048x39),
    .mbist_active (mbist_active_256x64),
    .test_mode    (test_mode_256x64),
    .func_ce      (func_ce_256x64),
    .func_we      (func_we_256x64),
    .func_addr    (func_addr_256x64),
    .func_wdata   (func_wdata_256x64),
    .mbist_ce     (mbist_ce_256x64),
    .mbist_we     (mbist_we_256x64),
    .mbist_addr   (mbist_addr_256x64),
    .mbist_wdata  (mbist_wdata_256x64),
    .rdata        (rdata_256x64),
    .done         (done_256x64),
    .failures     (failures_256x64),
    .checks       (checks_256x64)
  );

  // ==========================================================================
  // 256x32
  // ==========================================================================
  logic        mbist_active_256x32;
  logic        test_mode_256x32;
  logic        func_ce_256x32;
  logic        func_we_256x32;
  logic [7:0]  func_addr_256x32;
  logic [31:0] func_wdata_256x32;
  logic        mbist_ce_256x32;
  logic        mbist_we_256x32;
  logic [7:0]  mbist_addr_256x32;
  logic [31:0] mbist_wdata_256x32;
  logic [31:0] rdata_256x32;
  logic        done_256x32;
  int          failures_256x32;
  int          checks_256x32;

  fae_sram_256x32 u_sram_256x32 (
    .clk          (clk),
    .mbist_active (mbist_active_256x32),
    .test_mode    (test_mode_256x32),
    .func_ce      (func_ce_256x32),
    .func_we      (func_we_256x32),
    .func_addr    (func_addr_256x32),
    .func_wdata   (func_wdata_256x32),
    .mbist_ce     (mbist_ce_256x32),
    .mbist_we     (mbist_we_256x32),
    .mbist_addr   (mbist_addr_256x32),
    .mbist_wdata  (mbist_wdata_256x32),
    .rdata        (rdata_256x32)
  );

  fae_sram_bypass_check #(
    .WIDTH      (32),
    .ADDR_WIDTH (8),
    .NAME       ("fae_sram_256x32"),
    .MACRO_PATH ("u_sram_256x32.u_macro.")
  ) u_check_256x32 (
    .clk          (clk),
    .start        (done_256x64),
    .mbist_active (mbist_active_256x32),
    .test_mode    (test_mode_256x32),
    .func_ce      (func_ce_256x32),
    .func_we      (func_we_256x32),
    .func_addr    (func_addr_256x32),
    .func_wdata   (func_wdata_256x32),
    .mbist_ce     (mbist_ce_256x32),
    .mbist_we     (mbist_we_256x32),
    .mbist_addr   (mbist_addr_256x32),
    .mbist_wdata  (mbist_wdata_256x32),
    .rdata        (rdata_256x32),
    .done         (done_256x32),
    .failures     (failures_256x32),
    .checks       (checks_256x32)
  );

  // ==========================================================================
  // Clock and verdict
  // ==========================================================================
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.666;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int failures;
    int checks;
    wait (done_2048x39 === 1'b1 && done_256x64 === 1'b1 && done_256x32 === 1'b1);
    failures = failures_2048x39 + failures_256x64 + failures_256x32;
    checks   = checks_2048x39 + checks_256x64 + checks_256x32;
    $display("three wrappers: %0d checks, %0d mismatches", checks, failures);
    if (failures == 0 && checks_2048x39 > 0 && checks_256x64 > 0 && checks_256x32 > 0) begin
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
