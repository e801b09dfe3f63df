// ============================================================================
// fae_sram_fault_pkg.sv: fault table for the SRAM models
// ============================================================================

package fae_sram_fault_pkg;

  // Fault kinds
  typedef enum int {
    FAULT_STUCK_0,
    FAULT_STUCK_1,
    FAULT_STUCK_OPEN,
    FAULT_BRIDGE_BIT_AND,
    FAULT_BRIDGE_BIT_OR,
    FAULT_BRIDGE_WORD_AND,
    FAULT_BRIDGE_WORD_OR,
    FAULT_FLIP
  } fault_kind_t;

  localparam int MAX_FAULTS = 32;

  // Table written by the testbench
  // A fault applies to every model whose hierarchical name contains
  // fault_path. The bench bumps fault_epoch after each edit, and each model
  // then reloads its own entries. FAULT_FLIP inverts the stored bit once, at
  // that reload. The bridge kinds couple bit fault_bit with fault_bit + 1 of
  // one word, or bit fault_bit of fault_addr with that of fault_addr + 1.
  int          fault_epoch = 0;
  int          fault_count = 0;
  string       fault_path [MAX_FAULTS];
  fault_kind_t fault_kind [MAX_FAULTS];
  int          fault_addr [MAX_FAULTS];
  int          fault_bit  [MAX_FAULTS];

  function automatic void clear_faults();
    fault_count = 0;
    fault_epoch++;
  endfunction

  // A full table fails the run rather than drop the fault: the memory-clear
  // run loads 20 flips, which a table of 16 once dropped without a word
  function automatic void add_fault(string path, fault_kind_t kind, int addr, int bit_index);
    if (fault_count < MAX_FAULTS) begin
      fault_path[fault_count] = path;
      fault_kind[fault_count] = kind;
      fault_addr[fault_count] = addr;
      fault_bit[fault_count]  = bit_index;
      fault_count++;
    end else begin
      $error("fault table full: %0d faults, %s at entry %0d bit %0d dropped", MAX_FAULTS, path, addr, bit_index);
    end
    fault_epoch++;
  endfunction

endpackage
