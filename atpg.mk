# =============================================================================
# atpg.mk: stuck-at patterns of the final netlist
# =============================================================================
ATPG            := $(BUILD)/atpg
ATPG_TOOL       := $(BUILD)/tools/quaigh
QUAIGH          := $(ATPG_TOOL)/bin/quaigh
ATPG_JOBS       ?= 8
ATPG_PARTITIONS := $(shell seq -f %02g 0 31)
ATPG_WIDE       := $(shell seq -f %02g 0 32)
ATPG_SETS       := capture macros_free clocks_free
ATPG_COUNTS     := full tap_observed connected clocks_free macros_free capture

.PHONY: atpg atpg-partitions
.PRECIOUS: $(ATPG)/%.test

atpg: $(STUCK_AT).stil $(STUCK_AT).rst

# -----------------------------------------------------------------------------
# Tool
# -----------------------------------------------------------------------------
$(QUAIGH): scripts/build_quaigh.sh scripts/quaigh.Cargo.lock
	@mkdir -p $(ATPG_TOOL)
	scripts/build_quaigh.sh $(ATPG_TOOL) > $(ATPG_TOOL)/build.log 2>&1 || { tail -20 $(ATPG_TOOL)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Capture model
# -----------------------------------------------------------------------------
# One network for the patterns, cut into a partition a chain, and the
# networks whose fault counts split the untestable faults by cause
$(ATPG)/model.done: $(BUILD)/final/$(TOP).v $(HANDOFF)/$(TOP)_scan_chains.rst scripts/atpg_model.py
	@mkdir -p $(ATPG)
	python3 scripts/atpg_model.py --netlist $(BUILD)/final/$(TOP).v \
	    --scan-order $(HANDOFF)/$(TOP)_scan_order.csv --liberty $(LIBS_SS) --out $(ATPG) > $(ATPG)/model.log
	@cat $(ATPG)/model.log
	@touch $@

$(ATPG)/%.test: $(ATPG)/model.done $(QUAIGH)
	$(QUAIGH) atpg $(ATPG)/fae_$*.bench -o $@.part --seed 1 > $(ATPG)/atpg_$*.log 2>&1 \
	    || { tail -5 $(ATPG)/atpg_$*.log; exit 1; }
	@mv $@.part $@

ATPG_RUNS := $(ATPG_PARTITIONS:%=capture_p%) $(foreach set,macros_free clocks_free,$(ATPG_WIDE:%=$(set)_p%))

atpg-partitions: $(ATPG_RUNS:%=$(ATPG)/%.test)

$(ATPG)/count_%.log: $(ATPG)/model.done $(QUAIGH)
	@echo "* no patterns" > $(ATPG)/empty.test
	$(QUAIGH) atpg-report $(ATPG)/fae_$*.bench $(ATPG)/empty.test > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@mv $@.part $@

# -----------------------------------------------------------------------------
# Patterns, grading and expected responses
# -----------------------------------------------------------------------------
$(ATPG)/partitions.done: $(ATPG)/model.done
	$(MAKE) --no-print-directory -j $(ATPG_JOBS) atpg-partitions $(ATPG_COUNTS:%=$(ATPG)/count_%.log)
	@touch $@

$(ATPG)/patterns_capture.test: $(ATPG)/partitions.done scripts/atpg_patterns.py
	python3 scripts/atpg_patterns.py merge --out $@ $(ATPG_PARTITIONS:%=$(ATPG)/capture_p%.test)

$(ATPG)/patterns_%.test: $(ATPG)/partitions.done scripts/atpg_patterns.py
	python3 scripts/atpg_patterns.py merge --out $@ $(ATPG_WIDE:%=$(ATPG)/$*_p%.test)

# The three sets are graded against their whole networks, and the expected
# responses computed, side by side on one core each
$(ATPG)/graded.done: $(ATPG_SETS:%=$(ATPG)/patterns_%.test)
	@jobs=""; for set in $(ATPG_SETS); do \
	    $(QUAIGH) atpg-report $(ATPG)/fae_$$set.bench $(ATPG)/patterns_$$set.test > $(ATPG)/grade_$$set.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	$(QUAIGH) simulate $(ATPG)/fae_capture.bench -i $(ATPG)/patterns_capture.test -o $(ATPG)/expected.test \
	    > $(ATPG)/simulate.log 2>&1; status=$$?; \
	for job in $$jobs; do wait $$job || status=1; done; \
	test $$status = 0 || { echo "atpg: grading or simulation failed"; exit 1; }
	@touch $@

$(STUCK_AT).rst: $(ATPG)/graded.done $(ATPG_COUNTS:%=$(ATPG)/count_%.log)
	python3 scripts/atpg_patterns.py report --atpg $(ATPG) --out $@ $(ATPG_RUNS:%=$(ATPG)/atpg_%.log)

$(STUCK_AT).stil: $(ATPG)/patterns_capture.test $(ATPG)/graded.done
	python3 scripts/atpg_patterns.py stil --map $(ATPG)/fae_atpg_map.json --patterns $< \
	    --expected $(ATPG)/expected.test --out $@
