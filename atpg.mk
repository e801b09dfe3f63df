# =============================================================================
# atpg.mk: stuck-at patterns of the final netlist
# =============================================================================
ATPG             := $(BUILD)/atpg
ATPG_TOOL        := $(BUILD)/tools/quaigh
QUAIGH           := $(ATPG_TOOL)/bin/quaigh
ATPG_JOBS        ?= 6
ATPG_GRADE_JOBS  ?= 3
ATPG_PARTITIONS  := $(shell seq -f %02g 0 31)
ATPG_WIDE        := $(shell seq -f %02g 0 32)
ATPG_SETS        := capture macros_free clocks_free
ATPG_COUNTS      := full tap_observed connected clocks_free macros_free capture
ATPG_CLOCKS      := core_clk apb_clk tck

# The sub-makes take the model's inputs as made: the outer make has made
# them, and a build folder may hold them as links to another build
ATPG_MAKE = $(MAKE) --no-print-directory -o $(BUILD)/final/$(TOP).v -o $(HANDOFF)/$(TOP)_scan_chains.rst

.PHONY: atpg atpg-partitions atpg-grades
.PRECIOUS: $(ATPG)/%.test $(ATPG)/patterns_%.test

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
# One network for the patterns, cut into a partition a chain, the networks
# of the single-clock captures, and the networks whose fault counts split
# the untestable faults by cause
$(ATPG)/model.done: $(BUILD)/final/$(TOP).v $(HANDOFF)/$(TOP)_scan_chains.rst scripts/atpg_model.py
	@mkdir -p $(ATPG)
	python3 scripts/atpg_model.py --netlist $(BUILD)/final/$(TOP).v \
	    --scan-order $(HANDOFF)/$(TOP)_scan_order.csv --liberty $(LIBS_SS) \
	    --single-clock $(ATPG_CLOCKS) --out $(ATPG) > $(ATPG)/model.log
	@cat $(ATPG)/model.log
	@touch $@

$(ATPG)/%.test: $(ATPG)/model.done $(QUAIGH)
	$(QUAIGH) atpg $(ATPG)/fae_$*.bench -o $@.part --seed 1 > $(ATPG)/atpg_$*.log 2>&1 \
	    || { tail -5 $(ATPG)/atpg_$*.log; exit 1; }
	@mv $@.part $@

ATPG_RUNS := $(ATPG_PARTITIONS:%=capture_p%) $(foreach set,macros_free clocks_free,$(ATPG_WIDE:%=$(set)_p%))

atpg-partitions: $(ATPG_RUNS:%=$(ATPG)/%.test) $(ATPG_CLOCKS:%=$(ATPG)/clock_%.test)

$(ATPG)/count_%.log: $(ATPG)/model.done $(QUAIGH)
	@echo "* no patterns" > $(ATPG)/empty.test
	$(QUAIGH) atpg-report $(ATPG)/fae_$*.bench $(ATPG)/empty.test > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@mv $@.part $@

$(ATPG)/partitions.done: $(ATPG)/model.done
	$(ATPG_MAKE) -j $(ATPG_JOBS) atpg-partitions $(ATPG_COUNTS:%=$(ATPG)/count_%.log)
	@touch $@

# -----------------------------------------------------------------------------
# Merged sets
# -----------------------------------------------------------------------------
# Patterns of different partitions that agree on every input that both
# partitions read are merged into one. The merged set is graded on every
# partition and must detect each partition's faults again.
$(ATPG)/patterns_capture.test: $(ATPG)/partitions.done scripts/atpg_patterns.py
	python3 scripts/atpg_patterns.py compact --out $@ $(ATPG_PARTITIONS:%=$(ATPG)/capture_p%.test)

$(ATPG)/patterns_%.test: $(ATPG)/partitions.done scripts/atpg_patterns.py
	python3 scripts/atpg_patterns.py compact --out $@ $(ATPG_WIDE:%=$(ATPG)/$*_p%.test)

# Capture patterns and single-clock patterns, graded together on the
# capture network that observes the flops masked across clocks
$(ATPG)/patterns_capture_clocks.test: $(ATPG)/patterns_capture.test $(ATPG)/partitions.done
	python3 scripts/atpg_patterns.py merge --out $@ $< $(ATPG_CLOCKS:%=$(ATPG)/clock_%.test)

# The checks wait for their set's grade, which takes longest
define atpg_check_rule
$(ATPG)/check_$(1)_p%.log: $(ATPG)/patterns_$(1).test | $(ATPG)/grade_$(1).log
	$$(QUAIGH) atpg-report $(ATPG)/fae_$(1)_p$$*.bench $$< > $$@.part 2>&1 || { tail -5 $$@.part; exit 1; }
	@mv $$@.part $$@
endef
$(foreach set,$(ATPG_SETS),$(eval $(call atpg_check_rule,$(set))))

ATPG_CHECKS := $(ATPG_PARTITIONS:%=$(ATPG)/check_capture_p%.log) \
               $(foreach set,macros_free clocks_free,$(ATPG_WIDE:%=$(ATPG)/check_$(set)_p%.log))

# -----------------------------------------------------------------------------
# Grading and expected responses
# -----------------------------------------------------------------------------
# A grade of a whole network keeps a flag of every fault for every pattern
# (about 4 GB for 12,000 patterns), so at most ATPG_GRADE_JOBS run at once
$(ATPG)/grade_%.log: $(ATPG)/patterns_%.test
	$(QUAIGH) atpg-report $(ATPG)/fae_$*.bench $< > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@mv $@.part $@

$(ATPG)/expected.test: $(ATPG)/patterns_capture.test
	$(QUAIGH) simulate $(ATPG)/fae_capture.bench -i $< -o $@.part > $(ATPG)/simulate.log 2>&1 \
	    || { tail -5 $(ATPG)/simulate.log; exit 1; }
	@mv $@.part $@

$(ATPG)/expected_clock_%.test: $(ATPG)/clock_%.test
	$(QUAIGH) simulate $(ATPG)/fae_single_$*.bench -i $< -o $@.part > $(ATPG)/simulate_$*.log 2>&1 \
	    || { tail -5 $(ATPG)/simulate_$*.log; exit 1; }
	@mv $@.part $@

atpg-grades: $(ATPG_SETS:%=$(ATPG)/grade_%.log) $(ATPG)/grade_capture_clocks.log $(ATPG)/expected.test \
    $(ATPG_CLOCKS:%=$(ATPG)/expected_clock_%.test) $(ATPG_CHECKS)

$(ATPG)/graded.done: $(ATPG)/partitions.done scripts/atpg_patterns.py
	$(ATPG_MAKE) -j $(ATPG_GRADE_JOBS) atpg-grades
	@touch $@

$(STUCK_AT).rst: $(ATPG)/graded.done $(ATPG_COUNTS:%=$(ATPG)/count_%.log)
	python3 scripts/atpg_patterns.py report --atpg $(ATPG) --single-clock $(ATPG_CLOCKS) --out $@ \
	    $(ATPG_RUNS:%=$(ATPG)/atpg_%.log)

$(STUCK_AT).stil: $(ATPG)/graded.done
	python3 scripts/atpg_patterns.py stil --map $(ATPG)/fae_atpg_map.json --patterns $(ATPG)/patterns_capture.test \
	    --expected $(ATPG)/expected.test \
	    $(foreach port,$(ATPG_CLOCKS),--single $(port),$(ATPG)/clock_$(port).test,$(ATPG)/expected_clock_$(port).test) \
	    --out $@
