# =============================================================================
# directed.mk: directed top-level testbench on every release's RTL
# =============================================================================
# DIRECTED_TREE names the checkout whose RTL and patches are tested, this one
# by default. Another checkout (an export of a branch, say) gets its patched
# copies built by its own make targets in its own build folder.
DIRECTED_TREE    ?= .
DIRECTED_OUT     ?= $(if $(filter .,$(DIRECTED_TREE)),build,$(DIRECTED_TREE)/build)/directed
DIRECTED_TESTS   ?= tap_start,page_end,status_capture,release_capture,start_capture
DIRECTED_SEED    ?= 1
DIRECTED_SECONDS ?= 120
DIRECTED_RUN      = python3 scripts/directed_test.py --tree $(DIRECTED_TREE) --tests $(DIRECTED_TESTS) \
                    --seed $(DIRECTED_SEED) --seconds $(DIRECTED_SECONDS)

# Release, design file and the target that builds its RTL copy
DIRECTED_RELEASES := fae eco 1g6 lp 2l
directed_label_fae  := 1.1
directed_label_eco  := 1.2
directed_label_1g6  := 1.3
directed_label_lp   := 1.4
directed_label_2l   := 1.5
directed_design_fae := design.json
directed_design_eco := design_eco.json
directed_design_1g6 := design_1g6.json
directed_design_lp  := design_lp.json
directed_design_2l  := design_2l.json
directed_copy_fae   :=
directed_copy_eco   := eco-rtl
directed_copy_1g6   := g16-rtl
directed_copy_lp    := lp-rtl
directed_copy_2l    := tl-rtl

.PHONY: check-directed check-directed-all check-directed-rev $(DIRECTED_RELEASES:%=check-directed-%)

# Release 1.1 from rtl/
check-directed: check-directed-fae

$(DIRECTED_RELEASES:%=check-directed-%): check-directed-%:
	$(if $(directed_copy_$*),$(MAKE) --no-print-directory -C $(DIRECTED_TREE) $(directed_copy_$*))
	@$(DIRECTED_RUN) --design $(directed_design_$*) --label '$(directed_label_$*) ($*)' --out $(DIRECTED_OUT)/$*

# Every release runs, and the target fails if one of them failed
check-directed-all:
	@failed=""; \
	for release in $(DIRECTED_RELEASES); do \
	    $(MAKE) --no-print-directory check-directed-$$release || failed="$$failed $$release"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-directed-all: failed in$$failed"; exit 1; fi; \
	echo "check-directed-all: every release passed"

# Every release of a committed revision (DIRECTED_REV=BRANCH or commit),
# exported into the build folder so that the work tree is not touched
DIRECTED_REV ?=

check-directed-rev:
	@test -n "$(DIRECTED_REV)" || { echo "check-directed-rev: DIRECTED_REV is not set"; exit 1; }
	@commit=$$(git rev-parse --short=12 --verify '$(DIRECTED_REV)^{commit}') || exit 1; \
	tree=build/directed/tree-$$commit; \
	echo "check-directed-rev: $(DIRECTED_REV) at $$commit in $$tree"; \
	rm -rf $$tree; mkdir -p $$tree; \
	git archive $$commit | tar -x -C $$tree || exit 1; \
	$(MAKE) --no-print-directory check-directed-all DIRECTED_TREE=$$tree

# =============================================================================
# Planted mutants
# =============================================================================
# Each mutant is a one-line edit of one file in a copy of a release's RTL,
# named RELEASE.MUTANT, and the tests listed for it must fail on that copy.
# A failure counts only when checks fail, the testbench's watchdog included,
# because a copy that does not compile or a run cut off by the time limit
# fails without testing anything.
directed_rtl_fae := rtl
directed_rtl_eco := build/fae_eco/rtl
directed_rtl_1g6 := build/fae_1g6/rtl
directed_rtl_lp  := build/fae_lp/rtl
directed_rtl_2l  := build/fae_2l/rtl

DIRECTED_MUTANTS := $(DIRECTED_RELEASES:%=%.core_reset_stage) \
                    2l.page_count_on 2l.page_count_off 2l.page_count_inverted \
                    2l.page_last_low 2l.page_last_high 2l.page_last_inverted \
                    $(DIRECTED_RELEASES:%=%.busy_hold_ignored) $(DIRECTED_RELEASES:%=%.status_clean_off) \
                    fae.busy_hold_input 2l.busy_hold_input fae.results_kept 2l.results_kept \
                    fae.exit_clean_off 2l.exit_clean_off

# First stage of the TAP's core reset synchronizer stuck at 1
mutant_file_core_reset_stage     := fae_async_reset_sync.sv
mutant_edit_core_reset_stage     := s/stage_q <= {stage_q\[0\], 1'b1};/stage_q <= {1'b1, 1'b1};/
mutant_tests_core_reset_stage    ?= release_capture

# The TAP's view of MBIST busy and the clean-up of MBIST_STATUS after its
# capture
mutant_file_busy_hold_ignored    := fae_tap.sv
mutant_edit_busy_hold_ignored    := s/assign busy_view = !idle_n || busy_sync;/assign busy_view = busy_sync;/
mutant_tests_busy_hold_ignored   ?= start_capture
mutant_file_busy_hold_input      := fae_tap.sv
mutant_edit_busy_hold_input      := s/\.rst_in_n  (!mbist_status\[0\] \&\& !test_mode),/.rst_in_n  (!test_mode),/
mutant_tests_busy_hold_input     ?= start_capture
mutant_file_status_clean_off     := fae_tap.sv
mutant_edit_status_clean_off     := s/assign status_hidden  = data_shift_q\[0\] || !status_up_q;/assign status_hidden  = 1'b0;/
mutant_tests_status_clean_off    ?= start_capture
mutant_file_results_kept         := fae_tap.sv
mutant_edit_results_kept         := s/data_shifted\[STATUS_BITS-2:0\] = '0;/data_shifted[0] = 1'b0;/
mutant_tests_results_kept        ?= start_capture
mutant_file_exit_clean_off       := fae_tap.sv
mutant_edit_exit_clean_off       := s/end else if (status_fresh_q \&\& status_hidden) begin/end else if (1'b0) begin/
mutant_tests_exit_clean_off      ?= start_capture

# Enable of the compare's page length counter
mutant_file_page_count_on        := fae_compare.sv
mutant_edit_page_count_on        := s/if (accept) begin/if (1'b1) begin/
mutant_tests_page_count_on       ?= page_end
mutant_file_page_count_off       := fae_compare.sv
mutant_edit_page_count_off       := s/if (accept) begin/if (1'b0) begin/
mutant_tests_page_count_off      ?= page_end
mutant_file_page_count_inverted  := fae_compare.sv
mutant_edit_page_count_inverted  := s/if (accept) begin/if (!accept) begin/
mutant_tests_page_count_inverted ?= page_end

# Page's last beat passed to the column tallies and the codeword end
mutant_file_page_last_low        := fae_compare.sv
mutant_edit_page_last_low        := s/<= accept \&\& page_last;/<= accept \&\& 1'b0;/
mutant_tests_page_last_low       ?= page_end
mutant_file_page_last_high       := fae_compare.sv
mutant_edit_page_last_high       := s/<= accept \&\& page_last;/<= accept \&\& 1'b1;/
mutant_tests_page_last_high      ?= page_end
mutant_file_page_last_inverted   := fae_compare.sv
mutant_edit_page_last_inverted   := s/<= accept \&\& page_last;/<= accept \&\& !page_last;/
mutant_tests_page_last_inverted  ?= page_end

.PHONY: check-directed-mutants $(DIRECTED_MUTANTS:%=check-mutant-%)

mutant_release = $(word 1,$(subst ., ,$*))
mutant_name    = $(word 2,$(subst ., ,$*))

$(DIRECTED_MUTANTS:%=check-mutant-%): check-mutant-%:
	$(if $(directed_copy_$(mutant_release)),@$(MAKE) --no-print-directory -C $(DIRECTED_TREE) \
	    $(directed_copy_$(mutant_release)) >/dev/null)
	@tree=$(DIRECTED_OUT)/mutants/$*; \
	rtl=$(directed_rtl_$(mutant_release)); \
	file=$$rtl/$(mutant_file_$(mutant_name)); \
	rm -rf $$tree; mkdir -p $$tree/$$rtl; \
	cp $(DIRECTED_TREE)/$$rtl/*.sv $$tree/$$rtl/ && cp $(DIRECTED_TREE)/$(directed_design_$(mutant_release)) $$tree/ || exit 1; \
	sed -i -e "$(mutant_edit_$(mutant_name))" $$tree/$$file; \
	changed=$$(diff $(DIRECTED_TREE)/$$file $$tree/$$file | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "check-mutant-$*: the edit changes $$changed lines of $$file, not 1"; exit 1; fi; \
	diff $(DIRECTED_TREE)/$$file $$tree/$$file | sed -n 's/^> */    planted: /p'; \
	python3 scripts/directed_test.py --tree $$tree --design $(directed_design_$(mutant_release)) \
	    --tests $(mutant_tests_$(mutant_name)) --seed $(DIRECTED_SEED) --seconds $(DIRECTED_SECONDS) \
	    --label 'mutant $*' --out $$tree/out > $$tree/result.txt 2>&1; \
	status=$$?; \
	grep -v '^    \[.*\] [a-z_]*: ' $$tree/result.txt; \
	if [ $$status = 0 ]; then echo "check-mutant-$*: survived"; exit 1; fi; \
	if ! grep -Eq ': FAIL in .*\([1-9][0-9]* of [0-9]+ checks failed, exit' $$tree/result.txt; then \
	    echo "check-mutant-$*: the runs failed without a failed check"; exit 1; \
	fi; \
	echo "check-mutant-$*: killed"

# Every mutant runs, and the target fails if one of them survived
check-directed-mutants:
	@survived=""; \
	for mutant in $(DIRECTED_MUTANTS); do \
	    $(MAKE) --no-print-directory check-mutant-$$mutant || survived="$$survived $$mutant"; \
	done; \
	if [ -n "$$survived" ]; then echo "check-directed-mutants: not killed:$$survived"; exit 1; fi; \
	echo "check-directed-mutants: every mutant killed"
