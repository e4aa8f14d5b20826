# ----------------------------------------------------------------------------
# level.mk  Release 1.6: the power-recovery core with the data-port and
#           pass-count mend
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Release 1.5's patches, then the mend of the data ports' ready and of the
# pass count, on a copy made anew in a scratch folder, which replaces the
# old copy only where a file's content differs, so that the stage keys see
# content only.
MEND                := gemm_core_1200_low_power_mend
mend_dir             = $(BUILD)/gemm_core_1200_low_power_mend
mend_src             = $(mend_dir)/src
mend_patches         = $(low_power_patches) $(sort $(wildcard eco/ready_count/*.patch))

.PHONY: mend-sources

mend-sources:
	@mkdir -p $(mend_dir) $(mend_src)
	@scratch=$$(mktemp -d $(mend_dir)/src.new.XXXXXX); \
	cp -r rtl tb $$scratch/; \
	for patch in $(mend_patches); do \
	    patch -s -p1 -d $$scratch < $$patch \
	        || { rm -rf $$scratch; echo "FAIL $$patch does not apply"; exit 1; }; \
	done; \
	find $$scratch -name '*.orig' -delete; \
	rsync -a --checksum --delete $$scratch/ $(mend_src)/; \
	status=$$?; rm -rf $$scratch; exit $$status
	@echo "== $(MEND) sources: $(words $(mend_patches)) patches applied"

# ----------------------------------------------------------------------------
# Core stages
# ----------------------------------------------------------------------------
# The power-recovery core's stages, scripts and settings arrays, on the
# mended copy and release 1.5's tile.
LEVELS                                       += gemm_core_1200_low_power_mend
BASE_gemm_core_1200_low_power_mend            = gemm_core_1200_low_power
FINAL_gemm_core_1200_low_power_mend           = 6_2_recover
PATHS_gemm_core_1200_low_power_mend           = 3_3_detail
LIMITS_gemm_core_1200_low_power_mend          = signoff/gemm_core_1200_low_power.limits.toml

$(mend_dir)/6_final.odb $(mend_dir)/6_final.def: $(mend_dir)/6_2_recover.odb

$(mend_dir)/1_synth.key: mend-sources
ifneq ($(gemm_core_level),gemm_core_1200_low_power_mend)
$(mend_dir)/1_synth.key: mend-tile-views
endif

# ----------------------------------------------------------------------------
# Targets of release 1.6
# ----------------------------------------------------------------------------
# make mend-TARGET runs a target of the tile and core rules, the own checks
# and the views on release 1.5's tile and the mended core, with the checks
# and views in folders of their own.
mend_make = $(MAKE) --no-print-directory gemm_tile_level=gemm_tile_1200_low_power \
                gemm_core_level=gemm_core_1200_low_power_mend CHECKS=$(BUILD)/checks-1.6 HANDOFF=$(BUILD)/views-1.6

mend-%: FORCE
	@$(mend_make) $*

# ----------------------------------------------------------------------------
# Simulator runs of release 1.6
# ----------------------------------------------------------------------------
# Release 1.5's runs on the mended copy, the new host tests, the bench
# patch's checks on release 1.5's RTL, where they must fail, and the
# four-state check on the routed netlist.
.PHONY: mend-sim
mend-sim:
	@status=0; \
	for target in mend-bench-sim mend-random-start mend-four-state mend-late-sync mend-wrap mend-before \
	              mend-four-state-netlist; do \
	    $(MAKE) --no-print-directory $$target || { status=1; echo "FAIL $$target"; }; \
	done; \
	exit $$status
