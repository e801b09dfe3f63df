# =============================================================================
# bench_next.mk: successor testbench, its comparison and CI
# =============================================================================
NEXT_OUT      ?= $(BUILD)/bench_next
NEXT_THREADS  ?= 4
NEXT_COMPARE  := python3 scripts/compare_benches.py --locked-design $(LP_DESIGN) \
                 --next-design design_lp_next.json --jobs $(NEXT_THREADS)
NEXT_BAD_RUN  := test=workload
NEXT_BAD      := $(NEXT_OUT)/moved_cycle

.PHONY: compare-benches compare-benches-bad check-next-units next-unit-mutants ci-next

# -----------------------------------------------------------------------------
# Both benches on release 1.4's RTL, run for run
# -----------------------------------------------------------------------------
compare-benches: $(LP_RTL)/patched
	$(NEXT_COMPARE) --out $(NEXT_OUT)/compare

# -----------------------------------------------------------------------------
# A copy of the successor bench with one stimulus cycle moved
# -----------------------------------------------------------------------------
# The comparison must fail on it, on the port traces of the moved run and
# on nothing else, so this target fails when the comparison passes.
compare-benches-bad: $(LP_RTL)/patched tests/next/moved_cycle.patch
	rm -rf $(NEXT_BAD)
	mkdir -p $(NEXT_BAD)
	cp tb/next/fae_tb.sv $(NEXT_BAD)/
	patch -s -d $(NEXT_BAD) -p1 < tests/next/moved_cycle.patch
	@$(NEXT_COMPARE) --out $(NEXT_BAD)/compare --next-bench $(NEXT_BAD)/fae_tb.sv --runs $(NEXT_BAD_RUN) \
	    > $(NEXT_BAD)/compare.log 2>&1; status=$$?; cat $(NEXT_BAD)/compare.log; \
	problems=$$(grep -c '^compare_benches: problem ' $(NEXT_BAD)/compare.log); \
	if [ $$status -eq 1 ] && [ "$$problems" -eq 1 ] \
	    && grep -q '^compare_benches: problem $(NEXT_BAD_RUN) trace: ' $(NEXT_BAD)/compare.log; then \
	    echo "compare-benches-bad: the moved cycle was caught on the port traces alone"; \
	else \
	    echo "compare-benches-bad: FAIL, exit $$status with $$problems problems"; exit 1; \
	fi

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
# The successor bench on the two-lane RTL and on release 1.4's RTL, the
# comparison at four lanes with its bad-input run, and the unit testbenches
# with their mutants
ci-next:
	$(MAKE) --no-print-directory tl-rtl lp-rtl
	signoff run signoff/fae_2l.toml -j $(NEXT_THREADS) --only lock,design,bench --out $(CI_OUT)/function-2l
	signoff run signoff/fae_lp_next.toml -j $(NEXT_THREADS) --only lock,design,bench --out $(CI_OUT)/function-lp-next
	$(MAKE) --no-print-directory compare-benches compare-benches-bad next-unit-mutants
