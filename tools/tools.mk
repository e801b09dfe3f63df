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
# A build may give a stage another script as stage_script_STAGE
define run_pnr
	@mkdir -p $(BUILD)/$(1) $(BUILD)/reports $(BUILD)/logs
	@echo "$(1): $(PNR) flow/$(or $(stage_script_$(1)),$(1)).tcl"
	@FAE_STAGE=$(1) $(PNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/logs/$(1).log \
	    flow/$(or $(stage_script_$(1)),$(1)).tcl \
	    > /dev/null 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@test -f $(BUILD)/$(1)/$(TOP).odb
	@grep -h "^fae: $(1) " $(BUILD)/logs/$(1).log || true
endef

# -----------------------------------------------------------------------------
# Final timing: one session a mode
# -----------------------------------------------------------------------------
define run_timing
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@FAE_STAGE=timing FAE_MODE=$(1) $(PNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/logs/timing_$(1).log \
	    flow/timing.tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/logs/timing_$(1).log; exit 1; }
	@grep -h "^fae: timing" $(BUILD)/logs/timing_$(1).log || true
endef

# -----------------------------------------------------------------------------
# Hand-off: one session a corner
# -----------------------------------------------------------------------------
define run_handoff
	@mkdir -p $(HANDOFF) $(VIEW_MODELS) $(BUILD)/logs
	@echo "handoff: $(PNR) flow/handoff.tcl, corner $(1)"
	@FAE_CORNER=$(1) FAE_CORNER_LIBS='$(LIBS_$(1))' FAE_VIEW_SPEF=$(HANDOFF_SPEF_DIR)/$(1).spef \
	    FAE_VIEW_SDC=$(HANDOFF)/view_sdc/$(notdir $(FLOW_SDC)) FAE_HANDOFF=$(HANDOFF) FAE_MODEL_DIR=$(VIEW_MODELS) \
	    $(PNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/logs/handoff_$(1).log flow/handoff.tcl \
	    > /dev/null 2>&1 || { tail -30 $(BUILD)/logs/handoff_$(1).log; exit 1; }
	@test -f $(VIEW_MODELS)/$(TOP).$(1).lib
	@sed -n 's/^worst slack \(m..\) /handoff: $(1) worst slack \1 /p' $(BUILD)/logs/handoff_$(1).log
endef

# -----------------------------------------------------------------------------
# Clock tree record: one session a corner
# -----------------------------------------------------------------------------
define run_clock_report
	@mkdir -p $(CLOCK_REPORTS)
	@FAE_CORNER=$(1) FAE_CORNER_LIBS='$(LIBS_$(1))' FAE_NETLIST=$(CLOCK_NETLIST) \
	    FAE_SPEF_DIR=$(CLOCK_SPEF_DIR) FAE_REPORTS=$(CLOCK_REPORTS) \
	    $(PNR) -exit -no_splash -threads $(THREADS) -log $(CLOCK_REPORTS)/clock_tree.$(1).log \
	    scripts/clock_tree_report.tcl > /dev/null 2>&1; status=$$?; \
	    grep -h "^clock_tree_report:" $(CLOCK_REPORTS)/clock_tree.$(1).log; exit $$status
endef
