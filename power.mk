# =============================================================================
# power.mk: clock gate checks of the low-power block
# =============================================================================
GATE_CHECK_OUT     := $(LP_BUILD)/gate_check
GATE_CHECK_SIM     := tools/gate_check_sim.sh
GATE_CHECK_THREADS := 4
GATE_BAD_PATCH     := tests/power/bad_gate.patch
GATE_BAD_RTL       := $(GATE_CHECK_OUT)/bad/rtl

GATE_CHECK = python3 scripts/gate_check.py --design $(LP_DESIGN) --simulator $(GATE_CHECK_SIM) \
    --threads $(GATE_CHECK_THREADS)

.PHONY: check-gates check-gates-bad

# -----------------------------------------------------------------------------
# Every bench run of the low-power design with the checkers bound in
# -----------------------------------------------------------------------------
check-gates: $(LP_RTL)/patched
	$(GATE_CHECK) --rtl $(LP_RTL) --out $(GATE_CHECK_OUT)/lp

# -----------------------------------------------------------------------------
# A copy whose error-histogram gate closes a cycle early
# -----------------------------------------------------------------------------
# The checkers must fire on it, so this target fails when they stay quiet
check-gates-bad: $(LP_RTL)/patched $(GATE_BAD_PATCH)
	rm -rf $(GATE_BAD_RTL)
	mkdir -p $(GATE_BAD_RTL)
	cp $(LP_RTL)/*.sv $(GATE_BAD_RTL)/
	patch -s -d $(GATE_BAD_RTL) -p1 < $(GATE_BAD_PATCH)
	$(GATE_CHECK) --rtl $(GATE_BAD_RTL) --out $(GATE_CHECK_OUT)/bad --expect-fire error_hist
