// ============================================================================
// fae_sram_bypass_check.sv: stimulus and checks of one SRAM wrapper
// ============================================================================

`timescale 1ns/1ps

module fae_sram_bypass_check #(
  parameter int    WIDTH      = 32,
  parameter int    ADDR_WIDTH = 8,
  parameter string NAME       = "fae_sram_256x32",
  parameter string MACRO_PATH = "dut.u_macro."
) (
  input  logic                  clk,
  input  logic                  start,
  output logic                  mbist_active,
  output logic                  test_mode,

  output logic                  func_ce,
  output logic                  func_we,
  output logic [ADDR_WIDTH-1:0] func_addr,
  output logic [WIDTH-1:0]      func_wdata,

  output logic                  mbist_ce,
  output logic                  mbist_we,
  output logic [ADDR_WIDTH-1:0] mbist_addr,
  output logic [WIDTH-1:0]      mbist_wdata,

  input  logic [WIDTH-1:0]      rdata,

  output logic                  done,
  output int                    failures,
  output int                    checks
);

  localparam int DEPTH     = 1 << ADDR_WIDTH;
  localparam int PORT_BITS = WIDTH + ADDR_WIDTH + 2;
  localparam int PRINT_MAX = 10;

  // Macro inputs, with the write data in the low bits, so that port bit b
  // below WIDTH is write-data bit b
  typedef struct packed {
    logic                  ce;
    logic                  we;
    logic [ADDR_WIDTH-1:0] addr;
    logic [WIDTH-1:0]      wdata;
  } port_t;

  import fae_sram_fault_pkg::*;

  // ==========================================================================
  // Reference model
  // ==========================================================================
  logic [WIDTH-1:0] model_mem [DEPTH];
  bit               model_written [DEPTH];
  logic [WIDTH-1:0] model_read;
  bit               model_read_known;
  port_t            model_mbist_q;
  bit               model_mbist_known;
  logic [WIDTH-1:0] expected;
  bit               expected_known;

  // One stuck cell loaded into the macro model
  bit               stuck_on;
  int               stuck_address;
  int               stuck_bit;
  logic             stuck_value;

  string            test_name;
  string            phase;
  int unsigned      seed;

  // Bypass word: chip enable into bit 0, write enable into bit 1, address bit
  // k into bit k+2, all over the write data
  function automatic logic [WIDTH-1:0] bypass_word(port_t port);
    return port.wdata ^ WIDTH'({port.addr, port.we, port.ce});
  endfunction

  // The one register bit that port bit b reaches
  function automatic int target_bit(int b);
    if (b < WIDTH) return b;
    if (b < WIDTH + ADDR_WIDTH) return b - WIDTH + 2;
    if (b == WIDTH + ADDR_WIDTH) return 1;
    return 0;
  endfunction

  function automatic string port_bit_name(int b);
    if (b < WIDTH) return $sformatf("wd_in[%0d]", b);
    if (b < WIDTH + ADDR_WIDTH) return $sformatf("addr_in[%0d]", b - WIDTH);
    if (b == WIDTH + ADDR_WIDTH) return "we_in";
    return "ce_in";
  endfunction

  function automatic port_t random_port();
    port_t port;
    port.ce    = 1'($urandom);
    port.we    = 1'($urandom);
    port.addr  = ADDR_WIDTH'($urandom);
    port.wdata = WIDTH'({$urandom, $urandom});
    return port;
  endfunction

  function automatic port_t flip(port_t port, int b);
    return port_t'(PORT_BITS'(port) ^ (PORT_BITS'(1) << b));
  endfunction

  function automatic port_t write_port(int address, logic [WIDTH-1:0] data);
    port_t port;
    port.ce    = 1'b1;
    port.we    = 1'b1;
    port.addr  = ADDR_WIDTH'(address);
    port.wdata = data;
    return port;
  endfunction

  function automatic port_t read_port(int address);
    port_t port;
    port        = random_port();
    port.ce     = 1'b1;
    port.we     = 1'b0;
    port.addr   = ADDR_WIDTH'(address);
    return port;
  endfunction

  // Word compares, reach checks and unselected-side checks print up to
  // PRINT_MAX lines each
  int printed [3];

  function automatic void fail(string text, int group = 0);
    failures++;
    printed[group]++;
    if (printed[group] <= PRINT_MAX) $display("[%0t] MISMATCH %s %s: %s", $realtime, NAME, phase, text);
  endfunction

  // ==========================================================================
  // One clock cycle
  // ==========================================================================
  // Inputs change at the falling edge. The model takes the rising edge with
  // the values driven, and rdata is compared at the next falling edge.
  task automatic step(input port_t func_port, input port_t mbist_port, input bit active, input bit bypass,
                      output logic [WIDTH-1:0] sampled);
    port_t macro_port;
    bit    macro_known;

    mbist_active = active;
    test_mode    = bypass;
    {func_ce, func_we, func_addr, func_wdata}     = func_port;
    {mbist_ce, mbist_we, mbist_addr, mbist_wdata} = mbist_port;
    @(posedge clk);

    // Register capture
    macro_port  = active ? model_mbist_q : func_port;
    macro_known = active ? model_mbist_known : 1'b1;
    if (bypass) begin
      expected       = bypass_word(macro_port);
      expected_known = macro_known;
    end else begin
      expected       = model_read;
      expected_known = model_read_known;
    end

    // Macro and MBIST input registers
    if (macro_known && macro_port.ce) begin
      if (macro_port.we) begin
        model_mem[macro_port.addr]     = macro_port.wdata;
        model_written[macro_port.addr] = 1'b1;
        if (stuck_on && int'(macro_port.addr) == stuck_address) model_mem[stuck_address][stuck_bit] = stuck_value;
      end else begin
        model_read       = model_mem[macro_port.addr];
        model_read_known = model_written[macro_port.addr];
        if (stuck_on && int'(macro_port.addr) == stuck_address) model_read[stuck_bit] = stuck_value;
      end
    end
    model_mbist_q     = mbist_port;
    model_mbist_known = 1'b1;

    @(negedge clk);
    sampled = rdata;
    if (expected_known) begin
      checks++;
      if (rdata !== expected) begin
        fail($sformatf("test_mode %0d, mbist_active %0d: rdata %h, expected %h", bypass, active, rdata, expected));
      end
    end
  endtask

  // Drive the macro's inputs from the side that mbist_active selects, with
  // random values on the other side. Results come out in the order given,
  // one cycle later on the MBIST side because of its input registers.
  task automatic apply(input port_t port, input bit active, input bit bypass, output logic [WIDTH-1:0] sampled);
    if (active) step(random_port(), port, 1'b1, bypass, sampled);
    else step(port, random_port(), 1'b0, bypass, sampled);
  endtask

  task automatic idle(input bit active, input bit bypass);
    logic [WIDTH-1:0] sampled;
    port_t            port;
    port    = random_port();
    port.ce = 1'b0;
    apply(port, active, bypass, sampled);
  endtask

  // ==========================================================================
  // test_mode 1: every input bit reaches its own register bit
  // ==========================================================================
  task automatic test_reach(input bit active);
    port_t            base;
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] difference;

    phase = "reach";
    for (int b = 0; b < PORT_BITS; b++) begin
      base = random_port();
      apply(base, active, 1'b1, first);
      apply(flip(base, b), active, 1'b1, second);
      // One cycle later on the MBIST side
      if (active) begin
        first = second;
        apply(random_port(), active, 1'b1, second);
      end
      difference = first ^ second;
      checks++;
      if (difference !== WIDTH'(1) << target_bit(b)) begin
        fail($sformatf("mbist_active %0d, %s flipped: rdata changed in %h, expected bit %0d alone", active,
                       port_bit_name(b), difference, target_bit(b)), 1);
      end
    end
  endtask

  // The side that mbist_active does not select reaches no register bit
  task automatic test_unselected(input bit active);
    port_t            selected;
    port_t            other;
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;

    phase = "unselected side";
    for (int b = 0; b < PORT_BITS; b++) begin
      selected = random_port();
      other    = random_port();
      if (active) begin
        step(other, selected, 1'b1, 1'b1, first);
        step(flip(other, b), selected, 1'b1, 1'b1, first);
        step(other, selected, 1'b1, 1'b1, second);
      end else begin
        step(selected, other, 1'b0, 1'b1, first);
        step(selected, flip(other, b), 1'b0, 1'b1, first);
        step(selected, other, 1'b0, 1'b1, second);
      end
      checks++;
      if (first !== second) begin
        fail($sformatf("mbist_active %0d, unselected %s flipped: rdata changed in %h", active, port_bit_name(b),
                       first ^ second), 2);
      end
    end
  endtask

  task automatic test_random_words(input bit active, input int cycles);
    logic [WIDTH-1:0] ignored;
    phase = "random words";
    for (int index = 0; index < cycles; index++) begin
      apply(random_port(), active, 1'b1, ignored);
    end
  endtask

  // ==========================================================================
  // test_mode 0: the register reads the macro
  // ==========================================================================
  // Every word is written and read back through one side. The compare is the
  // step's own, against the model's read data.
  task automatic test_memory(input bit active);
    logic [WIDTH-1:0] ignored;
    phase = "write and read";
    for (int address = 0; address < DEPTH; address++) begin
      apply(write_port(address, WIDTH'({$urandom, $urandom})), active, 1'b0, ignored);
    end
    for (int address = 0; address < DEPTH; address++) begin
      apply(read_port(address), active, 1'b0, ignored);
    end
    idle(active, 1'b0);
    idle(active, 1'b0);
  endtask

  // Each address bit must reach the macro upright. Two words whose addresses
  // differ in that bit alone are written and read back, one of them with a
  // stuck cell loaded into the macro model, which an address bit inverted at
  // the macro would move to the other word.
  task automatic test_address_bits(input bit active);
    logic [WIDTH-1:0] ignored;
    logic [WIDTH-1:0] data;
    int               address;
    int               partner;
    phase = "address bits";
    for (int j = 0; j < ADDR_WIDTH; j++) begin
      address       = int'($urandom % DEPTH);
      partner       = address ^ (1 << j);
      data          = WIDTH'({$urandom, $urandom});
      stuck_address = address;
      stuck_bit     = int'($urandom % WIDTH);
      stuck_value   = ~data[stuck_bit];
      stuck_on      = 1'b1;
      clear_faults();
      add_fault(MACRO_PATH, stuck_value ? FAULT_STUCK_1 : FAULT_STUCK_0, stuck_address, stuck_bit);
      apply(write_port(address, data), active, 1'b0, ignored);
      apply(write_port(partner, WIDTH'({$urandom, $urandom})), active, 1'b0, ignored);
      apply(read_port(address), active, 1'b0, ignored);
      apply(read_port(partner), active, 1'b0, ignored);
      idle(active, 1'b0);
      idle(active, 1'b0);
      stuck_on = 1'b0;
      clear_faults();
    end
  endtask

  // Writes, reads and idle cycles in random order, with test_mode and
  // mbist_active changing between cycles
  task automatic test_mixed(input int cycles);
    logic [WIDTH-1:0] ignored;
    bit               active;
    bit               bypass;
    phase = "mixed modes";
    for (int index = 0; index < cycles; index++) begin
      active = ($urandom % 4) == 0;
      bypass = ($urandom % 3) == 0;
      step(random_port(), random_port(), active, bypass, ignored);
    end
  endtask

  // Words written in test mode are read back in func mode, and a read in
  // test mode shows in the first cycle after test_mode falls
  task automatic test_mode_change(input bit active);
    logic [WIDTH-1:0] ignored;
    int               base;
    phase = "writes in test mode";
    base = int'($urandom % (DEPTH - 32));
    for (int offset = 0; offset < 32; offset++) begin
      apply(write_port(base + offset, WIDTH'({$urandom, $urandom})), active, 1'b1, ignored);
    end
    for (int offset = 0; offset < 32; offset++) begin
      apply(read_port(base + offset), active, offset % 2 == 0, ignored);
      idle(active, 1'b0);
      idle(active, 1'b0);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  function automatic bit selected(string name);
    return test_name == "all" || test_name == name;
  endfunction

  initial begin
    done     = 1'b0;
    failures = 0;
    printed  = '{0, 0, 0};
    checks   = 0;
    mbist_active = 1'b0;
    test_mode    = 1'b0;
    {func_ce, func_we, func_addr, func_wdata}     = '0;
    {mbist_ce, mbist_we, mbist_addr, mbist_wdata} = '0;
    model_read_known  = 1'b0;
    model_mbist_known = 1'b0;
    stuck_on          = 1'b0;
    for (int address = 0; address < DEPTH; address++) model_written[address] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    phase = "start";
    if (!(test_name inside {"all", "bypass", "memory", "mixed"})) fail($sformatf("no test named %s", test_name));
    wait (start === 1'b1);
    @(negedge clk);
    idle(1'b0, 1'b0);
    idle(1'b0, 1'b0);

    if (selected("bypass")) begin
      for (int active = 0; active < 2; active++) begin
        test_reach(active[0]);
        test_unselected(active[0]);
        test_random_words(active[0], 200);
      end
    end

    if (selected("memory")) begin
      test_memory(1'b0);
      test_memory(1'b1);
      test_mode_change(1'b0);
      test_mode_change(1'b1);
      test_address_bits(1'b0);
      test_address_bits(1'b1);
    end

    if (selected("mixed")) begin
      test_memory(1'b0);
      test_mixed(2000);
    end

    $display("[%0t] %s: test %s, %0d checks, %0d mismatches", $realtime, NAME, test_name, checks, failures);
    done = 1'b1;
  end

endmodule
