// ============================================================================
// fae_sram_256x64.sv: fakeram_256x64 with MBIST port mux
// ============================================================================

module fae_sram_256x64 (
  input  logic        clk,
  input  logic        mbist_active,

  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,

  input  logic        mbist_ce,
  input  logic        mbist_we,
  input  logic [7:0]  mbist_addr,
  input  logic [63:0] mbist_wdata,

  output logic [63:0] rdata
);

  // MBIST inputs
  logic        mbist_ce_q;
  logic        mbist_we_q;
  logic [7:0]  mbist_addr_q;
  logic [63:0] mbist_wdata_q;

  always_ff @(posedge clk) begin
    mbist_ce_q    <= mbist_ce;
    mbist_we_q    <= mbist_we;
    mbist_addr_q  <= mbist_addr;
    mbist_wdata_q <= mbist_wdata;
  end

  // Macro
  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (mbist_active ? mbist_addr_q : func_addr),
    .we_in   (mbist_active ? mbist_we_q : func_we),
    .wd_in   (mbist_active ? mbist_wdata_q : func_wdata),
    .clk     (clk),
    .ce_in   (mbist_active ? mbist_ce_q : func_ce)
  );

  // Macro output register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
