# =============================================================================
# bypass.mk: test-mode bypass checks of the SRAM wrappers
# =============================================================================
BYPASS_OUT     := $(BUILD)/bypass
BYPASS_KINDS   := 2048x39 256x64 256x32
BYPASS_SEED    ?= 1
BYPASS_THREADS := 4
BYPASS_SIM     := tools/bypass_sim.sh
BYPASS_SIGNOFF := signoff/fae_sram_bypass.toml

# Wrappers under test: release 1.2's patched copy unless a grade names its own
BYPASS_RTL_DIR ?= $(ECO_RTL)

.PHONY: check-bypass bypass-mutants

# -----------------------------------------------------------------------------
# Testbench of the three wrapper kinds on the patched RTL
# -----------------------------------------------------------------------------
# BYPASS_BAD=KIND:K runs the bench on a copy of that wrapper in which address
# bit K is not folded into the bypass word, and the run must then fail.
BYPASS_BAD ?=
bad_kind    = $(word 1,$(subst :, ,$(BYPASS_BAD)))
bad_bit     = $(word 2,$(subst :, ,$(BYPASS_BAD)))
bad_copy    = $(BYPASS_OUT)/bad/fae_sram_$(bad_kind).sv
bad_limit   = $(if $(filter 2048x39,$(bad_kind)),11,8)
bypass_rtl  = $(if $(filter $(1),$(bad_kind)),$(bad_copy),$(BYPASS_RTL_DIR)/fae_sram_$(1).sv)

BYPASS_FILES = model/sram/fae_sram_fault_pkg.sv model/sram/fae_sram_model.sv $(MACROS:%=model/sram/%.sv) \
    $(foreach kind,$(BYPASS_KINDS),$(call bypass_rtl,$(kind))) \
    tests/bypass/fae_sram_bypass_check.sv tests/bypass/fae_sram_bypass_tb.sv

check-bypass: $(BYPASS_RTL_DIR)/patched
	@mkdir -p $(BYPASS_OUT)
ifneq ($(BYPASS_BAD),)
	@test -n "$(filter $(bad_kind),$(BYPASS_KINDS))" && test "$(bad_bit)" -ge 0 -a "$(bad_bit)" -lt $(bad_limit) \
	    || { echo "check-bypass: BYPASS_BAD takes KIND:BIT, KIND one of $(BYPASS_KINDS), BIT an address bit"; exit 1; }
	@mkdir -p $(dir $(bad_copy))
	sed "s/\([0-9]*\)'({macro_addr, macro_we, macro_ce})/& ^ (\1'(macro_addr[$(bad_bit)]) << $(bad_bit) + 2)/" \
	    $(BYPASS_RTL_DIR)/fae_sram_$(bad_kind).sv > $(bad_copy)
	@! cmp -s $(bad_copy) $(BYPASS_RTL_DIR)/fae_sram_$(bad_kind).sv \
	    || { echo "check-bypass: the bypass line of fae_sram_$(bad_kind) was not found"; exit 1; }
endif
	@printf '%s\n' $(BYPASS_FILES) > $(BYPASS_OUT)/files.f
	@$(BYPASS_SIM) $(BYPASS_OUT)/files.f fae_sram_bypass_tb $(BYPASS_SEED) > $(BYPASS_OUT)/sim.log 2>&1; \
	    status=$$?; grep -h "MISMATCH" $(BYPASS_OUT)/sim.log | head -n 20; grep -h " checks, " $(BYPASS_OUT)/sim.log; \
	    last=$$(tail -n 1 $(BYPASS_OUT)/sim.log); echo "$$last"; \
	    test $$status = 0 -a "$$last" = "BENCH PASS"

# -----------------------------------------------------------------------------
# Bench, coverage and mutants of each wrapper alone, by the sign-off command
# -----------------------------------------------------------------------------
# The sign-off designs read the patched copy in build/fae_eco/rtl, as
# design_eco.json does.
bypass-mutants: $(ECO_RTL)/patched
	@for kind in $(BYPASS_KINDS); do \
	    signoff run $(BYPASS_SIGNOFF) -j $(BYPASS_THREADS) -D kind=$$kind --only design,bench,coverage,mutants \
	        --out $(BYPASS_OUT)/so-$$kind || exit 1; \
	done
