# ----------------------------------------------------------------------------
# level.mk  Core of the power-recovery build
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Release 1.1's and release 1.4's patches, then the power measures, on a copy
# made anew in a scratch folder, which replaces the old copy only where a
# file's content differs, so that the stage keys see content only.
LOW_POWER             := gemm_core_1200_low_power
low_power_dir          = $(BUILD)/gemm_core_1200_low_power
low_power_src          = $(low_power_dir)/src
low_power_patches      = $(sort $(wildcard eco/progress/*.patch)) $(sort $(wildcard eco/metal/*.patch)) \
                         $(sort $(wildcard eco/low_power/*.patch))

.PHONY: low-power-sources

low-power-sources:
	@mkdir -p $(low_power_dir) $(low_power_src)
	@scratch=$$(mktemp -d $(low_power_dir)/src.new.XXXXXX); \
	cp -r rtl tb $$scratch/; \
	for patch in $(low_power_patches); do \
	    patch -s -p1 -d $$scratch < $$patch \
	        || { rm -rf $$scratch; echo "FAIL $$patch does not apply"; exit 1; }; \
	done; \
	find $$scratch -name '*.orig' -delete; \
	rsync -a --checksum --delete $$scratch/ $(low_power_src)/; \
	status=$$?; rm -rf $$scratch; exit $$status
	@echo "== $(LOW_POWER) sources: $(words $(low_power_patches)) patches applied"

# ----------------------------------------------------------------------------
# Core stages
# ----------------------------------------------------------------------------
# The power-recovery core runs the tape-out core's stages, spares, lock,
# bus input hold and leakage recovery included, on the patched copy and
# the views of the power-recovery tile. The spares stay for a later
# metal-only change.
LEVELS                                  += gemm_core_1200_low_power
BASE_gemm_core_1200_low_power            = gemm_core
STAGES_gemm_core_1200_low_power          = 2_1_scan 2_2_floorplan 2_3_pins 2_4_grid \
                                           3_1_global 3_1_spares 3_2_repair 3_3_detail \
                                           4_1_chains 4_2_tree 4_3_lock 5_1_groute 5_2_droute \
                                           5_3_eco 5_4_inputs 6_1_fill 6_2_recover
FINAL_gemm_core_1200_low_power           = 6_2_recover
PATHS_gemm_core_1200_low_power           = 3_3_detail

ARRAYS_gemm_core_1200_low_power_spares   = design spares
ARRAYS_gemm_core_1200_low_power_lock     = design spares
ARRAYS_gemm_core_1200_low_power_recover  = design corners tree recover
ARRAYS_gemm_core_1200_low_power_inputs   = design corners tree detail bus_hold
ARRAYS_gemm_core_1200_low_power_tree     = design corners tree detail spares

# The core rules are read before this file, so the final database's rule
# learns of the recovery stage here.
$(low_power_dir)/6_final.odb $(low_power_dir)/6_final.def: $(low_power_dir)/6_2_recover.odb

# Synthesis reads the patched copy and the power-recovery tile's views.
# Where the core rules serve another core, the views come from a run of
# them on the power-recovery levels.
$(low_power_dir)/1_synth.key: low-power-sources
ifneq ($(gemm_core_level),gemm_core_1200_low_power)
$(low_power_dir)/1_synth.key: low-power-tile-views
endif

# ----------------------------------------------------------------------------
# Metal-only trial
# ----------------------------------------------------------------------------
# The tile's trial is signed off on equivalence, the base layers, setup and
# hold and routing in a run of its own. The core keeps its spares and lock
# stage for a later change, with no trial of its own yet.
.PHONY: low-power-trials
low-power-trials:
	@$(low_power_make) gemm_tile_1200_low_power_trial
	@signoff run signoff/gemm_tile_1200_low_power_trial.toml --only $(TRIAL_CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff/gemm_tile_1200_low_power_trial

# ----------------------------------------------------------------------------
# Simulator runs of release 1.5
# ----------------------------------------------------------------------------
# Every bench run with the unit checks and the checks of the new gates, from
# random start states, with late synchronizers and with the pass count
# preset, the new checks on their broken copies, and the four-state check on
# the patched RTL and on the routed netlists, each with its bad input.
.PHONY: low-power-sim
low-power-sim:
	@status=0; \
	for target in low-power-bench-sim low-power-random-start low-power-four-state low-power-four-state-x \
	              low-power-late-sync low-power-wrap low-power-checks-bad low-power-four-state-netlist \
	              low-power-four-state-netlist-bad; do \
	    $(MAKE) --no-print-directory $$target || { status=1; echo "FAIL $$target"; }; \
	done; \
	exit $$status
