# =============================================================================
# bench_next.mk: unit testbenches of the mutants that the bench cannot take,
# and CI of the two-lane derivative's function
# =============================================================================
# The comparison of the any-lane bench with the four-lane bench that it
# replaced ran up to commit 59c3777 (verification plan, Section 13.2); it
# retired when the any-lane bench became the locked one.
NEXT_OUT      ?= $(BUILD)/bench_next
NEXT_THREADS  ?= 4

.PHONY: check-next-units next-unit-mutants ci-next

# -----------------------------------------------------------------------------
# Unit testbenches of the mutants that the bench cannot take
# -----------------------------------------------------------------------------
# Each testbench runs on release 1.4's RTL and on the two-lane copy, and the
# two-lane copy also takes the unit testbenches of release 1.4's survivors.
# Each mutant is a patch named mutant_NAME.patch, given as NAME:UNIT.
NEXT_UNITS_lp   := pkg_sums mbist column_tally
NEXT_UNITS_2l   := pkg_sums mbist column_tally error_hist fail_log
NEXT_MUTANTS_lp := saturate_all_ones:pkg_sums saturate_bit31:pkg_sums mbist_address_reset:mbist \
                   mbist_issuing:mbist column_queue_push:column_tally
NEXT_MUTANTS_2l := $(NEXT_MUTANTS_lp) error_hist:error_hist fail_log:fail_log
next_rtl_lp     := $(LP_RTL)
next_rtl_2l     := $(TL_RTL)

check-next-units: $(LP_RTL)/patched $(TL_RTL)/patched
	@failed=0; \
	for copy in lp 2l; do \
	    case $$copy in lp) rtl=$(next_rtl_lp); units="$(NEXT_UNITS_lp)";; \
	                   2l) rtl=$(next_rtl_2l); units="$(NEXT_UNITS_2l)";; esac; \
	    for unit in $$units; do \
	        $(UNIT_SCRIPT) pass $$rtl fae_$$unit $(NEXT_OUT)/units/$$copy/$$unit $(UNIT_SECONDS) $(UNIT_SEED) \
	            UNIT_CLOCK_GATE || failed=$$((failed + 1)); \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-next-units: $$failed runs failed"; exit 1; fi; \
	echo "check-next-units: every run passed"

# A patch that does not apply, a crash or a time-out is no kill
next-unit-mutants: check-next-units
	@failed=0; \
	for copy in lp 2l; do \
	    case $$copy in lp) rtl=$(next_rtl_lp); mutants="$(NEXT_MUTANTS_lp)";; \
	                   2l) rtl=$(next_rtl_2l); mutants="$(NEXT_MUTANTS_2l)";; esac; \
	    for pair in $$mutants; do \
	        name=$${pair%%:*}; unit=$${pair##*:}; \
	        patch_file=tests/next/mutant_$$name.patch; \
	        [ -f $$patch_file ] || patch_file=tests/units/mutant_$$name.patch; \
	        mutant=$(NEXT_OUT)/mutants/$$copy/$$name; \
	        rm -rf $$mutant; mkdir -p $$mutant; cp -r $$rtl $$mutant/rtl; \
	        if ! patch -s -p1 -d $$mutant/rtl < $$patch_file; then \
	            echo "next-unit-mutants: $$patch_file does not apply to $$rtl"; failed=$$((failed + 1)); continue; \
	        fi; \
	        $(UNIT_SCRIPT) kill $$mutant/rtl fae_$$unit $$mutant $(UNIT_SECONDS) $(UNIT_SEED) \
	            UNIT_CLOCK_GATE || failed=$$((failed + 1)); \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "next-unit-mutants: $$failed mutants not killed"; exit 1; fi; \
	echo "next-unit-mutants: every mutant killed"

# -----------------------------------------------------------------------------
# CI of the two-lane derivative's function
# -----------------------------------------------------------------------------
# The locked bench on the two-lane RTL, and the unit testbenches with their
# mutants
ci-next:
	$(MAKE) --no-print-directory tl-rtl lp-rtl
	signoff run signoff/fae_2l.toml -j $(NEXT_THREADS) --only lock,design,bench --out $(CI_OUT)/function-2l
	$(MAKE) --no-print-directory next-unit-mutants
