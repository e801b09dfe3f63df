// ============================================================================
// fae_scan_tb.sv: scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module fae_scan_tb;

  // CHAIN_COUNT, LENGTH and INVERT of the chains under test
  `include "fae_scan_chains.svh"

  // Shift at 100 MHz: inputs change at the start of a cycle, the clock rises
  // a quarter period later, and scan_out is strobed at the half period
  localparam real PERIOD = 10.0;
  localparam int  EXTRA  = 64;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        tester_clock = 1'b0;
  logic [31:0] scan_in      = '0;
  wire  [31:0] scan_out;

  fae u_fae (
    .core_clk       (tester_clock),
    .apb_clk        (tester_clock),
    .tck            (tester_clock),
    .core_rst_n     (1'b1),
    .apb_rst_n      (1'b1),
    .tap_rst_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .site_data      ('0),
    .exp_valid      (1'b0),
    .exp_data       ('0),
    .exp_page_start (1'b0),
    .exp_seed       ('0),
    .exp_retry_step ('0),
    .rec_ready      (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_pstrb      ('0),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .fail_valid     (),
    .fail_rise      (),
    .fail_fall      (),
    .verdict_valid  (),
    .verdict_fail   (),
    .verdict_errors (),
    .rec_valid      (),
    .rec_data       (),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .tap_tdo        ()
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Bit n of a pattern enters at rising edge n and leaves a chain of length L
  // after edge n + L - 1, inverted once for each QN-only flop it passed
  bit pattern [CHAIN_COUNT][CYCLES];
  int mismatches [CHAIN_COUNT];
  int first_bad [CHAIN_COUNT];

  initial begin
    int passed;
    int failed;
    logic expected;

    foreach (pattern[chain, cycle]) begin
      pattern[chain][cycle] = $urandom_range(1);
    end
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4) tester_clock = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
      #(PERIOD / 4) tester_clock = 1'b0;
      #(PERIOD / 4);
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("chain %0d (%0d flops): %0d of %0d bits wrong, first at cycle %0d",
                 chain, LENGTH[chain], mismatches[chain], CYCLES - LENGTH[chain] + 1, first_bad[chain]);
      end
    end
    $display("scan_shift: %0d cycles, %0d to %0d flops a chain", CYCLES, LENGTH.min()[0], LENGTH.max()[0]);
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
