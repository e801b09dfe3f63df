// ============================================================================
// fae_sram_model.sv: single-port SRAM model with fault loading
// ============================================================================

module fae_sram_model #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  ce_in,
  input  logic                  we_in,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic [WIDTH-1:0]      wd_in,
  output logic [WIDTH-1:0]      rd_out
);

  import fae_sram_fault_pkg::*;

  logic [WIDTH-1:0] mem [DEPTH];

  // Own fault list
  int          seen_epoch = -1;
  int          own_count = 0;
  fault_kind_t own_kind [MAX_FAULTS];
  int          own_addr [MAX_FAULTS];
  int          own_bit  [MAX_FAULTS];
  string       own_name;

  function automatic bit path_matches(string name, string part);
    int name_length;
    int part_length;
    name_length = name.len();
    part_length = part.len();
    for (int start = 0; start + part_length <= name_length; start++) begin
      if (name.substr(start, start + part_length - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic reload_faults();
    own_count = 0;
    for (int index = 0; index < fault_count; index++) begin
      if (path_matches(own_name, fault_path[index])) begin
        if (fault_kind[index] == FAULT_FLIP) begin
          mem[fault_addr[index]][fault_bit[index]] = ~mem[fault_addr[index]][fault_bit[index]];
        end else begin
          own_kind[own_count] = fault_kind[index];
          own_addr[own_count] = fault_addr[index];
          own_bit[own_count]  = fault_bit[index];
          own_count++;
        end
      end
    end
    seen_epoch = fault_epoch;
  endtask

  // Stored value after stuck cells
  function automatic logic [WIDTH-1:0] stored(int address, logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int index = 0; index < own_count; index++) begin
      if (own_addr[index] == address) begin
        if (own_kind[index] == FAULT_STUCK_0) result[own_bit[index]] = 1'b0;
        if (own_kind[index] == FAULT_STUCK_1) result[own_bit[index]] = 1'b1;
      end
    end
    return result;
  endfunction

  // Read through bridges and open cells
  function automatic logic [WIDTH-1:0] sensed(int address, logic [WIDTH-1:0] previous);
    logic [WIDTH-1:0] result;
    logic [WIDTH-1:0] word;
    logic             coupled;
    int               position;
    word = stored(address, mem[address]);
    result = word;
    for (int index = 0; index < own_count; index++) begin
      position = own_bit[index];
      case (own_kind[index])
        FAULT_STUCK_OPEN: begin
          if (own_addr[index] == address) result[position] = previous[position];
        end
        FAULT_BRIDGE_BIT_AND, FAULT_BRIDGE_BIT_OR: begin
          if (own_addr[index] == address && position + 1 < WIDTH) begin
            coupled = (own_kind[index] == FAULT_BRIDGE_BIT_AND) ? (word[position] & word[position + 1])
                                                                : (word[position] | word[position + 1]);
            result[position]     = coupled;
            result[position + 1] = coupled;
          end
        end
        FAULT_BRIDGE_WORD_AND, FAULT_BRIDGE_WORD_OR: begin
          if ((own_addr[index] == address || own_addr[index] + 1 == address) && own_addr[index] + 1 < DEPTH) begin
            logic first;
            logic second;
            first  = stored(own_addr[index], mem[own_addr[index]])[position];
            second = stored(own_addr[index] + 1, mem[own_addr[index] + 1])[position];
            result[position] = (own_kind[index] == FAULT_BRIDGE_WORD_AND) ? (first & second) : (first | second);
          end
        end
        default: ;
      endcase
    end
    return result;
  endfunction

  initial begin
    own_name = $sformatf("%m");
  end

  // Port
  // A write leaves rd_out unchanged, and so does a cycle without ce_in. The
  // kit's own model ORs each write into the old word, which no real macro
  // does.
  always @(posedge clk) begin
    if (seen_epoch != fault_epoch) begin
      reload_faults();
    end
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= stored(int'(addr_in), wd_in);
      end else begin
        rd_out <= sensed(int'(addr_in), rd_out);
      end
    end
  end

endmodule
