# =============================================================================
# release.mk: release manifest and sign-off of every release
# =============================================================================
RELEASE_MANIFEST ?= runs/release_manifest.tsv

# Release, sign-off configuration and build folder of each released build
MANIFEST_RELEASES = --release 1.1 signoff/fae.toml     $(BUILD) \
                    --release 1.2 signoff/fae_eco.toml $(ECO_BUILD) \
                    --release 1.3 signoff/fae_1g6.toml $(G16_BUILD) \
                    --release 1.4 signoff/fae_lp.toml  $(LP_BUILD) \
                    --release 1.5 signoff/fae_2l.toml  $(TL_BUILD)

MANIFEST_CHECK = python3 scripts/release_manifest.py check --manifest $(RELEASE_MANIFEST) $(MANIFEST_RELEASES)

.PHONY: release-manifest check-manifest compare-manifest signoff-all release-parts

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
# Netlist, final DEF and GDS of releases 1.1 to 1.5, read from the build
# folders as they stand
release-manifest:
	python3 scripts/release_manifest.py write --manifest $(RELEASE_MANIFEST) $(MANIFEST_RELEASES)

# Every release rebuilt through its own target, then compared
check-manifest:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory g16
	$(MAKE) --no-print-directory lp
	$(MAKE) --no-print-directory tl TL_STAGE=gds
	$(MANIFEST_CHECK)

# The comparison alone, on build folders that are already built
compare-manifest:
	$(MANIFEST_CHECK)

# -----------------------------------------------------------------------------
# Whole sign-off runs
# -----------------------------------------------------------------------------
# One whole run takes up to 36 GB at 90,000 cells, so every run takes this
# lock first and waits for the one before it, in this make or another that
# shares the build folder.
SIGNOFF_LOCK ?= build/signoff.lock

# Configuration, build folder, output folder and the build that its checks
# start from
signoff_run = mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) \
    signoff run signoff/$(1).toml -j $(or $(PART_THREADS),$(THREADS)) --out $(3) -D build=$(2) \
    $(if $(4),-D start=$(4)) $(SIGNOFF_FLAGS)

signoff_run_fae = $(call signoff_run,fae,$(BUILD),$(SIGNOFF_OUT))
signoff_run_eco = $(call signoff_run,fae_eco,$(ECO_BUILD),$(ECO_SIGNOFF_OUT),$(BUILD))
signoff_run_1g6 = $(call signoff_run,fae_1g6,$(G16_BUILD),$(G16_SIGNOFF_OUT),$(ECO_BUILD))
signoff_run_lp  = $(call signoff_run,fae_lp,$(LP_BUILD),$(LP_SIGNOFF_OUT),$(ECO_BUILD))
signoff_run_2l  = $(call signoff_run,fae_2l,$(TL_BUILD),$(TL_BUILD)/signoff)

# =============================================================================
# Release run: every configuration signed off in full
# =============================================================================
# make signoff builds releases 1.1 to 1.5 from the committed files, signs
# each off with its own checks and hand-off, and compares the builds with
# the manifest. The work is cut into parts, and the parts run in three
# lanes side by side, each lane one part at a time at its own thread count.
RELEASE_OUT     ?= build/release
RELEASE_SAMPLE  ?= 5
RELEASE_CONFIGS := fae eco 1g6 lp 2l

# -----------------------------------------------------------------------------
# Parts of one configuration
# -----------------------------------------------------------------------------
# Every part that runs make in a configuration's build folder follows the
# one before it, since two makes in one folder would race on the stage
# stamps: build, patterns, grading, own checks, hand-off, hand-off check.
# The whole sign-off runs beside the patterns and grading. Each make gets
# its own job count, so that it takes no job slot of the lanes. The make
# commands stand in variables, so that make -n prints the parts and runs
# none of them.
part_make      = $(MAKE) --no-print-directory -j 1 THREADS=$(PART_THREADS)
part_make_jobs = $(MAKE) --no-print-directory -j $(PART_THREADS) THREADS=1

# Release 1.2 is built in its own folder alone: make eco would also check
# release 1.1's stages while that folder's own parts run
release_build_fae  = $(part_make) gds
release_build_eco  = $(ECO_MAKE) -j 1 THREADS=$(PART_THREADS) eco-rtl && \
                     $(ECO_MAKE) -j 1 THREADS=$(PART_THREADS) gds
release_build_1g6  = $(part_make) g16
release_build_lp   = $(part_make) lp
release_build_2l   = $(part_make) tl TL_STAGE=gds

# A stage of the configuration's own build
release_stage_fae  = $(part_make) $(1)
release_stage_eco  = $(ECO_MAKE) -j 1 THREADS=$(PART_THREADS) $(1)
release_stage_1g6  = $(part_make) g16 G16_STAGE=$(1)
release_stage_lp   = $(part_make) lp LP_STAGE=$(1)
release_stage_2l   = $(part_make) tl TL_STAGE=$(1)

release_folder_fae = $(BUILD)
release_folder_eco = $(ECO_BUILD)
release_folder_1g6 = $(G16_BUILD)
release_folder_lp  = $(LP_BUILD)
release_folder_2l  = $(TL_BUILD)

release_own_fae    = own-checks
release_own_eco    = own-checks-eco
release_own_1g6    = own-checks-1g6
release_own_lp     = own-checks-lp
release_own_2l     = own-checks-2l

# Stuck-at grading keeps a flag of every fault for every pattern, about
# 5 GB a job on the released netlists, so two jobs fit beside a sign-off
RELEASE_GRADE_JOBS ?= 2

define release_parts
release-build-$(1):
	$$(call run_part,$$(release_build_$(1)))

release-patterns-$(1): release-build-$(1)
	$$(call run_part,$$(call release_stage_$(1),$$(release_folder_$(1))/atpg/partitions.done ATPG_JOBS=$$(PART_THREADS)))

release-grading-$(1): release-patterns-$(1)
	$$(call run_part,$$(call release_stage_$(1),atpg ATPG_GRADE_JOBS=$$(RELEASE_GRADE_JOBS)))

release-signoff-$(1): release-build-$(1)
	$$(call run_part,$$(signoff_run_$(1)))

release-own-checks-$(1): release-signoff-$(1) release-grading-$(1)
	$$(call run_part,$$(part_make) $$(release_own_$(1)))

# The views are one session a corner and mode, as many at a time as the
# lane has threads
release-handoff-$(1): release-own-checks-$(1)
	$$(call run_part,$$(part_make_jobs) handoff-$(1))

# The SDC comparison starts four jobs of its own, so the checks run one at
# a time
release-check-handoff-$(1): release-handoff-$(1)
	$$(call run_part,$$(part_make) check-handoff-$(1))
endef
$(foreach config,$(RELEASE_CONFIGS),$(eval $(call release_parts,$(config))))

# -----------------------------------------------------------------------------
# Dependencies between configurations
# -----------------------------------------------------------------------------
# Release 1.2's ECO starts from release 1.1's final layout. The frozen
# checks of releases 1.3 and 1.4 read release 1.2's final DEF, and their
# hand-off checks compare their abstracts with release 1.2's, whose make
# must be done first. Release 1.4's unit testbenches read the 1.6 GHz RTL.
release-build-eco: release-build-fae
release-signoff-eco: release-build-fae
release-signoff-1g6 release-signoff-lp: release-build-eco
release-check-handoff-1g6 release-check-handoff-lp: release-check-handoff-eco
release-own-checks-lp: release-build-1g6

# Release 1.2's ECO stage takes 14 GB, the other stages at most 9 GB, so
# the first whole sign-off waits for it rather than run beside it
release-signoff-fae: release-build-eco

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# The sign-off lane holds the whole sign-off runs, then takes the last
# parts of releases 1.2 and 1.5. The build lane takes the layouts and the
# stuck-at grading, which need up to 9 GB and 10 GB beside a sign-off, so
# that one of them at most runs beside it. The test lane takes the
# pattern generation and most netlist simulations and views. Threads add
# up to 15. The order was chosen on the times of the earlier release runs,
# and the grading in the build lane is the longest chain.
LANE_NAMES := signoff build test

lane_threads_signoff := 8
lane_threads_build   := 4
lane_threads_test    := 3

lane_parts_signoff := signoff-fae signoff-eco signoff-1g6 signoff-lp signoff-2l \
                      patterns-2l handoff-eco check-handoff-eco grading-2l own-checks-2l handoff-2l \
                      check-handoff-2l
lane_parts_build   := build-fae build-eco build-1g6 build-lp grading-fae grading-eco build-2l \
                      grading-1g6 grading-lp own-checks-lp check-handoff-fae check-handoff-1g6
lane_parts_test    := patterns-fae patterns-eco patterns-1g6 patterns-lp own-checks-fae own-checks-eco \
                      handoff-fae own-checks-1g6 handoff-1g6 handoff-lp check-handoff-lp

# Each part waits for the part before it in its lane
lane_chain = $(if $(word 2,$(1)),$(eval release-$(word 2,$(1)): | release-$(word 1,$(1)))$(call lane_chain,$(wordlist 2,$(words $(1)),$(1))))

$(foreach lane,$(LANE_NAMES),$(call lane_chain,$(lane_parts_$(lane))))
$(foreach lane,$(LANE_NAMES),$(eval $(addprefix release-,$(lane_parts_$(lane))): PART_THREADS = $(lane_threads_$(lane))))
$(foreach lane,$(LANE_NAMES),$(eval $(addprefix release-,$(lane_parts_$(lane))): PART_LANE = $(lane)))

RELEASE_PARTS := $(foreach lane,$(LANE_NAMES),$(lane_parts_$(lane)))
RELEASE_ALL   := $(foreach config,$(RELEASE_CONFIGS),build-$(config) patterns-$(config) grading-$(config) \
                 signoff-$(config) own-checks-$(config) handoff-$(config) check-handoff-$(config))

ifneq ($(sort $(RELEASE_PARTS)) $(words $(RELEASE_PARTS)),$(sort $(RELEASE_ALL)) $(words $(RELEASE_ALL)))
$(error release lanes: every part must stand in one lane exactly once; no lane for \
    '$(filter-out $(RELEASE_PARTS),$(RELEASE_ALL))', no part '$(filter-out $(RELEASE_ALL),$(RELEASE_PARTS))')
endif

.PHONY: $(addprefix release-,$(RELEASE_PARTS) check-manifest)

# -----------------------------------------------------------------------------
# Part log and times
# -----------------------------------------------------------------------------
# Each part writes its own log, and a row of parts.tsv with its lane,
# threads, start and end in minutes from the start of the run, seconds and
# status. A failed part prints the end of its log, and make starts no other
# part; those running go on to their end.
define run_part
	@mkdir -p $(RELEASE_OUT)/logs
	@echo "release: $(@:release-%=%) started, $(PART_LANE) lane, $(PART_THREADS) threads"
	@start=$$(date +%s); run_start=$${RELEASE_START:-$$start}; \
	( $(1) ) > $(RELEASE_OUT)/logs/$(@:release-%=%).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(@:release-%=%) $(PART_LANE) $(PART_THREADS) \
	    $$(( (start - run_start) / 60 )) $$(( (end - run_start) / 60 )) $$((end - start)) $$status \
	    >> $(RELEASE_OUT)/parts.tsv; \
	if [ $$status -ne 0 ]; then \
	    tail -30 $(RELEASE_OUT)/logs/$(@:release-%=%).log; \
	    echo "release: $(@:release-%=%) FAILED with status $$status after $$((end - start)) s"; exit 1; \
	fi; \
	echo "release: $(@:release-%=%) done in $$((end - start)) s"
endef

# -----------------------------------------------------------------------------
# The whole run
# -----------------------------------------------------------------------------
# The manifest comparison comes last, on builds that every part has left
release-check-manifest: $(addprefix release-,$(RELEASE_PARTS))
	$(call run_part,$(part_make) check-manifest)

release-check-manifest: PART_THREADS = 1
release-check-manifest: PART_LANE = signoff

release-parts: release-check-manifest

# RELEASE_TARGETS=release-PART runs that part, with the parts that it needs
# and those before it in its lane, with the same logs and samples. Memory is sampled except in a dry
# run (make -n).
RELEASE_TARGETS ?= release-parts

dry_run         = $(findstring n,$(firstword -$(MAKEFLAGS)))
release_sampler = $(if $(dry_run),,python3 scripts/memory_sampler.py --interval $(RELEASE_SAMPLE) \
                  --out $(RELEASE_OUT)/memory.tsv --)

signoff-all:
	@mkdir -p $(RELEASE_OUT)
	@rm -f $(RELEASE_OUT)/parts.tsv
	@start=$$(date +%s); export RELEASE_START=$$start; \
	$(release_sampler) $(MAKE) --no-print-directory -j $(words $(LANE_NAMES)) $(RELEASE_TARGETS); status=$$?; \
	if [ -f $(RELEASE_OUT)/parts.tsv ]; then \
	    { printf 'part\tlane\tthreads\tstart_min\tend_min\tseconds\tstatus\n'; \
	      sort -n -k4,4 $(RELEASE_OUT)/parts.tsv; } | column -t; fi; \
	echo "release: $$(( ($$(date +%s) - start) / 60 )) min in all, status $$status"; \
	exit $$status
