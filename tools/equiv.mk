# =============================================================================
# equiv.mk: equivalence of the flow netlists against the RTL
# =============================================================================
EQUIV_SCRIPT := tools/equiv.tcl
EQUIV_DIR    ?= $(BUILD)/equiv
EQUIV_WALL   ?= 1500

RUN_EQUIV = FAE_TOP='$(TOP)' FAE_DESIGN='$(DESIGN)' FAE_RTL='$(RTL)' \
    FAE_INCLUDES='$(INCLUDES)' FAE_LIBS='$(LIBS_SS) $(MACRO_LIBS)' \
    FAE_STAGES='$(BUILD)/reports/stages' FAE_EQUIV_WALL='$(EQUIV_WALL)' \
    THREADS='$(THREADS)' tclsh $(EQUIV_SCRIPT)

.PHONY: equiv equiv-synth

# Last netlist of the flow. Layout stitched the scan chains, so scan_out is
# compared in neither design.
equiv: $(BUILD)/final/$(TOP).odb
	@FAE_NETLIST='$(BUILD)/final/$(TOP).v' FAE_EQUIV_DIR='$(EQUIV_DIR)/final' \
	    FAE_REMOVE_PORTS='scan_out' $(RUN_EQUIV)

equiv-synth: $(BUILD)/synth/$(TOP).v
	@FAE_NETLIST='$<' FAE_EQUIV_DIR='$(EQUIV_DIR)/synth' FAE_REMOVE_PORTS='' $(RUN_EQUIV)

# -----------------------------------------------------------------------------
# ECO'd netlist against release 1.1
# -----------------------------------------------------------------------------
# Both netlists are gate level with the same registers and chains, so they
# are compared register by register, with the bypass held off by test_mode.
EQUIV_NETLISTS_SCRIPT := tools/equiv_netlists.tcl
REFERENCE             ?= build/fae/final/$(TOP).v
IMPLEMENTATION        ?= $(ECO_BUILD)/final/$(TOP).v
EQUIV_ECO_DIR         ?= $(EQUIV_DIR)/eco
EQUIV_TEST_MODE       ?= 0
EQUIV_MEMORY          ?= 11

.PHONY: equiv-eco

# The netlists are checked by the script, not made here: the ECO'd one comes
# from the ECO build.
equiv-eco:
	@FAE_TOP='$(TOP)' FAE_DESIGN='$(DESIGN)' FAE_LIBS='$(LIBS_SS) $(MACRO_LIBS)' \
	    FAE_REFERENCE='$(REFERENCE)' FAE_IMPLEMENTATION='$(IMPLEMENTATION)' \
	    FAE_TEST_MODE='$(EQUIV_TEST_MODE)' FAE_EQUIV_DIR='$(EQUIV_ECO_DIR)' \
	    FAE_EQUIV_WALL='$(EQUIV_WALL)' FAE_EQUIV_MEMORY='$(EQUIV_MEMORY)' \
	    THREADS='$(THREADS)' tclsh $(EQUIV_NETLISTS_SCRIPT)
