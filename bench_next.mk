# =============================================================================
# bench_next.mk: successor testbench, its comparison and CI
# =============================================================================
NEXT_OUT      ?= $(BUILD)/bench_next
NEXT_THREADS  ?= 4
NEXT_COMPARE  := python3 scripts/compare_benches.py --locked-design $(LP_DESIGN) \
                 --next-design design_lp_next.json --jobs $(NEXT_THREADS)
NEXT_BAD_RUN  := test=workload
NEXT_BAD      := $(NEXT_OUT)/moved_cycle

.PHONY: compare-benches compare-benches-bad ci-next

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
# CI of the two-lane derivative's function
# -----------------------------------------------------------------------------
# The successor bench on the two-lane RTL, then the comparison at four lanes
# with its bad-input run
ci-next:
	$(MAKE) --no-print-directory tl-rtl lp-rtl
	signoff run signoff/fae_2l.toml -j $(NEXT_THREADS) --only lock,design,bench --out $(CI_OUT)/function-2l
	$(MAKE) --no-print-directory compare-benches compare-benches-bad
