// ============================================================================
// fae_pattern_tb.sv: scan patterns applied to the netlist and compared
// ============================================================================
`timescale 1ns/1ps

module fae_pattern_tb;

  // LANES of the netlist, and CHAINS, SHIFTS, PI_COUNT, PO_COUNT, SI_INDEX and
  // PO_NAME of the pattern file
  `include "fae_pattern_sizes.svh"

  // Tester cycle
  localparam real PERIOD = 10.0;
  localparam real STROBE = 4.0;
  localparam real RISE   = 5.0;
  localparam real FALL   = 8.0;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic                core_clock   = 1'b0;
  logic                apb_clock    = 1'b0;
  logic                tap_clock    = 1'b0;
  logic                test_mode    = 1'bx;
  logic                scan_en      = 1'bx;
  logic [PI_COUNT-1:0] pi           = 'x;
  wire  [PO_COUNT-1:0] po;

  wire                core_rst_n;
  wire                apb_rst_n;
  wire                tap_rst_n;
  wire [31:0]         scan_in;
  wire [31:0]         scan_out;
  wire [16*LANES-1:0] site_data;
  wire                exp_valid;
  wire [15:0]         exp_data;
  wire                exp_page_start;
  wire [31:0]         exp_seed;
  wire [5:0]          exp_retry_step;
  wire                rec_ready;
  wire                apb_psel;
  wire                apb_penable;
  wire                apb_pwrite;
  wire [15:0]         apb_paddr;
  wire [31:0]         apb_pwdata;
  wire [3:0]          apb_pstrb;
  wire                tap_tms;
  wire                tap_tdi;
  wire                fail_valid;
  wire [16*LANES-1:0] fail_rise;
  wire [16*LANES-1:0] fail_fall;
  wire                verdict_valid;
  wire [LANES-1:0]    verdict_fail;
  wire [16*LANES-1:0] verdict_errors;
  wire                rec_valid;
  wire [63:0]         rec_data;
  wire [31:0]         apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;
  wire                tap_tdo;

  fae u_fae (
    .core_clk       (core_clock),
    .apb_clk        (apb_clock),
    .tck            (tap_clock),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .tap_rst_n      (tap_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .site_data      (site_data),
    .exp_valid      (exp_valid),
    .exp_data       (exp_data),
    .exp_page_start (exp_page_start),
    .exp_seed       (exp_seed),
    .exp_retry_step (exp_retry_step),
    .rec_ready      (rec_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .fail_valid     (fail_valid),
    .fail_rise      (fail_rise),
    .fail_fall      (fail_fall),
    .verdict_valid  (verdict_valid),
    .verdict_fail   (verdict_fail),
    .verdict_errors (verdict_errors),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tap_tdo        (tap_tdo)
  );

  // _pi and _po bits in the order of the pattern file's groups
  `include "fae_pattern_ports.svh"

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  longint compared   = 0;
  longint mismatches = 0;
  int     patterns   = 0;
  int     max_print  = 100;
  string  owner;

  function automatic logic drive_bit(byte character);
    if (character == "0") return 1'b0;
    if (character == "1") return 1'b1;
    $fatal(1, "pattern_sim: drive character %c in the stimulus", character);
  endfunction

  // A seen X or Z fails against L and H
  function automatic void compare(logic seen, byte expected, string where, int index);
    logic wanted;
    if (expected == "X") return;
    if (expected != "L" && expected != "H") begin
      $fatal(1, "pattern_sim: expect character %c in the stimulus", expected);
    end
    wanted = expected == "H";
    compared++;
    if (seen !== wanted) begin
      mismatches++;
      if (mismatches <= max_print) begin
        $display("mismatch: %s %s bit %0d expected %c seen %b", owner, where, index, expected, seen);
      end
    end
  endfunction

  function automatic string grouped(longint value);
    string digits = $sformatf("%0d", value);
    string result = "";
    for (int index = 0; index < digits.len(); index++) begin
      if (index > 0 && (digits.len() - index) % 3 == 0) begin
        result = {result, ","};
      end
      result = {result, digits.substr(index, index)};
    end
    return result;
  endfunction

  // Pulses of core_clk, apb_clk and tck, in that order: P pulses, 0 stays low
  task automatic pulse(string clocks = "PPP");
    #(RISE - STROBE);
    core_clock = clocks[0] == "P";
    apb_clock  = clocks[1] == "P";
    tap_clock  = clocks[2] == "P";
    #(FALL - RISE);
    core_clock = 1'b0;
    apb_clock  = 1'b0;
    tap_clock  = 1'b0;
    #(PERIOD - FALL);
  endtask

  // --------------------------------------------------------------------------
  // Protocol
  // --------------------------------------------------------------------------
  // Every input changes at the start of a tester cycle and keeps its value
  // until a later vector changes it
  task automatic apply_vector(logic mode, logic enable, bit clocked, string values);
    test_mode = mode;
    scan_en   = enable;
    foreach (pi[index]) begin
      pi[index] = values[index] == "x" ? 1'bx : drive_bit(values[index]);
    end
    #(STROBE);
    if (clocked) begin
      pulse();
    end else begin
      #(PERIOD - STROBE);
    end
  endtask

  task automatic load_unload(string load [CHAINS], string unload [CHAINS]);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(PERIOD);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pi[SI_INDEX[chain]] = drive_bit(load[chain][shift]);
      end
      #(STROBE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(scan_out[chain], unload[chain][shift], $sformatf("chain %0d", chain), shift);
      end
      pulse();
    end
  endtask

  task automatic capture(string clocks, string forced, string expected);
    test_mode = 1'b1;
    scan_en   = 1'b0;
    foreach (pi[index]) begin
      pi[index] = drive_bit(forced[index]);
    end
    #(STROBE);
    foreach (po[index]) begin
      compare(po[index], expected[index], {"port ", PO_NAME[index]}, index);
    end
    pulse(clocks);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  function automatic string token(int file);
    string text;
    if ($fscanf(file, "%s", text) != 1) begin
      $fatal(1, "pattern_sim: stimulus ends early");
    end
    return text;
  endfunction

  function automatic void expect_length(string text, int length);
    if (text.len() != length) begin
      $fatal(1, "pattern_sim: stimulus string of %0d characters, %0d expected", text.len(), length);
    end
  endfunction

  initial begin
    string path;
    string kind;
    string load [CHAINS];
    string unload [CHAINS];
    string clocks;
    string forced;
    string expected;
    int    file;
    int    pattern;
    logic  mode;
    logic  enable;
    bit    clocked;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "pattern_sim: no +stimulus file");
    end
    void'($value$plusargs("max_print=%d", max_print));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "pattern_sim: cannot open %s", path);
    end
    if (token(file) != "pattern_stimulus" || token(file).atoi() != CHAINS || token(file).atoi() != SHIFTS
        || token(file).atoi() != PI_COUNT || token(file).atoi() != PO_COUNT) begin
      $fatal(1, "pattern_sim: %s does not fit this bench", path);
    end

    forever begin
      kind = token(file);
      if (kind == "end") begin
        break;
      end else if (kind == "vector") begin
        mode    = token(file).atoi();
        enable  = token(file).atoi();
        clocked = token(file).atoi();
        forced  = token(file);
        expect_length(forced, PI_COUNT);
        apply_vector(mode, enable, clocked, forced);
      end else if (kind == "load") begin
        owner = token(file);
        foreach (load[chain]) begin
          load[chain] = token(file);
          expect_length(load[chain], SHIFTS);
        end
        foreach (unload[chain]) begin
          unload[chain] = token(file);
          expect_length(unload[chain], SHIFTS);
        end
        load_unload(load, unload);
      end else if (kind == "capture") begin
        pattern  = token(file).atoi();
        clocks   = token(file);
        forced   = token(file);
        expected = token(file);
        expect_length(clocks, 3);
        expect_length(forced, PI_COUNT);
        expect_length(expected, PO_COUNT);
        owner = $sformatf("pattern_%0d", pattern);
        capture(clocks, forced, expected);
        patterns++;
        if (patterns % 100 == 0) begin
          $display("pattern_sim: %0d patterns applied, %0d mismatches", patterns, mismatches);
        end
      end else begin
        $fatal(1, "pattern_sim: stimulus step %s", kind);
      end
    end
    $fclose(file);

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    if (mismatches > max_print) begin
      $display("pattern_sim: %0d mismatch lines not printed", mismatches - max_print);
    end
    $display("pattern_sim: %0d patterns, %s bits compared, %s mismatches",
             patterns, grouped(compared), grouped(mismatches));
    if (mismatches != 0 || compared == 0) begin
      $error("scan patterns failed");
    end
    $finish;
  end

endmodule
