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

.PHONY: release-manifest check-manifest compare-manifest signoff-all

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

# -----------------------------------------------------------------------------
# Sign-off of every released configuration
# -----------------------------------------------------------------------------
# One sign-off at a time, each into its own output folder, so that no two
# runs share the machine
signoff-all:
	$(MAKE) --no-print-directory signoff-fae
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory signoff-1g6
	$(MAKE) --no-print-directory signoff-lp
	$(MAKE) --no-print-directory check-manifest
