# =============================================================================
# tools.mk: tool commands of the fae build
# =============================================================================
SYNTH        := gatesyn
PNR          := laypnr
SYNTH_SCRIPT := tools/synth.tcl
TOOL_HOOKS   := $(wildcard tools/pnr_hooks.tcl)

export FAE_TOOL_HOOKS = $(TOOL_HOOKS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
RUN_SYNTH = FAE_TOP='$(TOP)' FAE_RTL='$(RTL)' FAE_INCLUDES='$(INCLUDES)' \
    FAE_CELL_LIBS='$(LIBS_SS)' FAE_MACRO_LIBS='$(MACRO_LIBS)' \
    FAE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
    FAE_DONT_USE='$(DONT_USE)' FAE_SDC='$(FLOW_SDC)' \
    FAE_NETLIST='$(BUILD)/synth/$(TOP).v' FAE_REPORTS='$(BUILD)/reports' \
    $(SYNTH) $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Place and route: one flow script a stage, saved as STAGE.odb and STAGE.def
# -----------------------------------------------------------------------------
define run_pnr
	@mkdir -p $(BUILD)/$(1) $(BUILD)/reports $(BUILD)/logs
	@echo "$(1): $(PNR) flow/$(1).tcl"
	@FAE_STAGE=$(1) $(PNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/logs/$(1).log flow/$(1).tcl \
	    > /dev/null 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@test -f $(BUILD)/$(1)/$(TOP).odb
	@grep -h "^fae: $(1) " $(BUILD)/logs/$(1).log || true
endef
