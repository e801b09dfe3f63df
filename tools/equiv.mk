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
