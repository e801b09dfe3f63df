// ============================================================================
// fae_pkg_sums_tb.sv: unit testbench of the saturating counts and sums
// ============================================================================

`timescale 1ns/1ps

module fae_pkg_sums_tb;

  import fae_pkg::*;

  localparam int RANDOM_TRIALS = 20000;

  int checks = 0;
  int mismatches = 0;

  // The first 20 mismatches are printed, and the summary counts them all
  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 20) $display("MISMATCH %s", text);
  endfunction

  // ==========================================================================
  // Reference sums
  // ==========================================================================
  function automatic longint unsigned limited(longint unsigned value, int bits);
    longint unsigned largest;
    largest = (64'd1 << bits) - 1;
    return (value > largest) ? largest : value;
  endfunction

  function automatic void expect_value(string name, longint unsigned base, longint unsigned increment,
                                       longint unsigned result, int bits);
    longint unsigned expected;
    expected = limited(base + increment, bits);
    checks++;
    if (result != expected) begin
      mismatch($sformatf("%s(%h, %h) gives %h, expected %h", name, base, increment, result, expected));
    end
  endfunction

  task automatic check_all(logic [31:0] base32, logic [15:0] increment16, logic [15:0] base16,
                           logic [7:0] increment8, logic [31:0] increment32);
    expect_value("increment_saturate32", base32, 1, increment_saturate32(base32), 32);
    expect_value("add_saturate32", base32, increment32, add_saturate32(base32, increment32), 32);
    expect_value("add_saturate32_narrow", base32, increment16, add_saturate32_narrow(base32, increment16), 32);
    expect_value("add_saturate16", base16, increment16, add_saturate16(base16, increment16), 16);
    expect_value("add_saturate16_narrow", base16, increment8, add_saturate16_narrow(base16, increment8), 16);
  endtask

  // ==========================================================================
  // Values
  // ==========================================================================
  // Every count just below its largest value with one bit clear, so that a
  // saturation test that ignores or forces any one bit is seen, then the
  // largest values, small values and random ones.
  initial begin
    logic [31:0] base32;
    logic [15:0] base16;

    for (int position = 0; position < 32; position++) begin
      base32 = ~(32'd1 << position);
      base16 = ~(16'd1 << (position % 16));
      check_all(base32, 16'd1, base16, 8'd1, 32'd1);
      check_all(base32, 16'hFFFF, base16, 8'hFF, 32'h8000_0000);
    end
    check_all('1, 16'd1, '1, 8'd1, 32'd1);
    check_all('1, 16'd0, '1, 8'd0, 32'd0);
    check_all(32'hFFFF_FFF0, 16'h000F, 16'hFFF0, 8'h0F, 32'h0000_000F);
    check_all(32'hFFFF_FFF0, 16'h0010, 16'hFFF0, 8'h10, 32'h0000_0010);
    check_all(32'h0000_FFFF, 16'h0001, 16'h00FF, 8'h01, 32'h0001_0000);
    check_all('0, 16'd0, '0, 8'd0, 32'd0);
    check_all('0, 16'hFFFF, '0, 8'hFF, 32'hFFFF_FFFF);
    for (int trial = 0; trial < RANDOM_TRIALS; trial++) begin
      check_all($urandom(), 16'($urandom()), 16'($urandom()), 8'($urandom()), $urandom());
      check_all(32'hFFFF_0000 | $urandom(), 16'($urandom()), 16'hFF00 | 16'($urandom()), 8'($urandom()),
                32'h8000_0000 | $urandom());
    end

    $display("fae_pkg_sums_tb: %0d checks, %0d mismatches", checks, mismatches);
    if (mismatches != 0 || checks == 0) begin
      $error("%0d mismatches", mismatches);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
