# =============================================================================
# units.mk: unit testbenches of the error histogram and fail log
# =============================================================================
UNITS_OUT     := $(BUILD)/units
UNIT_SEED     ?= 1
UNIT_SECONDS  ?= 120
UNIT_TESTS    := error_hist fail_log
UNIT_COPIES   := 1g6 lp
UNIT_SCRIPT   := scripts/unit_test.sh

# RTL copies under test, and the defines that each needs: the low-power
# units have a scan_en input for their clock gate
unit_rtl_1g6     := $(G16_RTL)
unit_rtl_lp      := $(LP_RTL)
unit_defines_1g6 :=
unit_defines_lp  := UNIT_CLOCK_GATE

.PHONY: check-units unit-mutants

# -----------------------------------------------------------------------------
# Both testbenches on both copies
# -----------------------------------------------------------------------------
# Every run goes, and the target fails if any run does not end with its pass
# line.
check-units: $(G16_RTL)/patched $(LP_RTL)/patched
	@failed=0; \
	for copy in $(UNIT_COPIES); do \
	    for unit in $(UNIT_TESTS); do \
	        case $$copy in 1g6) rtl=$(unit_rtl_1g6); defines="$(unit_defines_1g6)";; \
	                       lp)  rtl=$(unit_rtl_lp);  defines="$(unit_defines_lp)";; esac; \
	        $(UNIT_SCRIPT) pass $$rtl fae_$$unit $(UNITS_OUT)/$$copy/$$unit $(UNIT_SECONDS) $(UNIT_SEED) \
	            $$defines || failed=$$((failed + 1)); \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-units: $$failed runs failed"; exit 1; fi; \
	echo "check-units: every run passed"

# -----------------------------------------------------------------------------
# Each mutant patch on a copy of each RTL copy
# -----------------------------------------------------------------------------
# The matching testbench must fail on the patched copy with mismatches at
# the ports. A patch that does not apply, a crash or a time-out is no kill.
unit-mutants: check-units
	@failed=0; \
	for copy in $(UNIT_COPIES); do \
	    for unit in $(UNIT_TESTS); do \
	        case $$copy in 1g6) rtl=$(unit_rtl_1g6); defines="$(unit_defines_1g6)";; \
	                       lp)  rtl=$(unit_rtl_lp);  defines="$(unit_defines_lp)";; esac; \
	        mutant=$(UNITS_OUT)/mutants/$$copy/$$unit; \
	        rm -rf $$mutant; mkdir -p $$mutant; cp -r $$rtl $$mutant/rtl; \
	        if ! patch -s -p1 -d $$mutant/rtl < tests/units/mutant_$$unit.patch; then \
	            echo "unit-mutants: mutant_$$unit.patch does not apply to $$rtl"; failed=$$((failed + 1)); continue; \
	        fi; \
	        $(UNIT_SCRIPT) kill $$mutant/rtl fae_$$unit $$mutant $(UNIT_SECONDS) $(UNIT_SEED) \
	            $$defines || failed=$$((failed + 1)); \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit-mutants: $$failed mutants not killed"; exit 1; fi; \
	echo "unit-mutants: every mutant killed"
