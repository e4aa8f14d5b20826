# ----------------------------------------------------------------------------
# level.mk  Core of the tape-out build
# ----------------------------------------------------------------------------

# The tape-out build runs the core's stages with spare clusters after global
# placement, the spare flops fixed after the tree, and leakage recovery
# after fill, on the views of the tape-out tile and release 1.1's RTL.
LEVELS                          += gemm_core_1200_spare
BASE_gemm_core_1200_spare        = gemm_core
STAGES_gemm_core_1200_spare      = 2_1_scan 2_2_floorplan 2_3_pins 2_4_grid \
                                   3_1_global 3_1_spares 3_2_repair 3_3_detail \
                                   4_1_chains 4_2_tree 4_3_lock 5_1_groute 5_2_droute \
                                   5_3_eco 5_4_inputs 6_1_fill 6_2_recover
FINAL_gemm_core_1200_spare       = 6_2_recover
PATHS_gemm_core_1200_spare       = 3_3_detail

ARRAYS_gemm_core_1200_spare_spares  = design spares
ARRAYS_gemm_core_1200_spare_lock    = design spares
ARRAYS_gemm_core_1200_spare_recover = design corners tree recover
ARRAYS_gemm_core_1200_spare_inputs  = design corners tree detail bus_hold

# The core rules are read before this file, so the final database's rule
# learns of the recovery stage here.
$(BUILD)/gemm_core_1200_spare/6_final.odb $(BUILD)/gemm_core_1200_spare/6_final.def: \
    $(BUILD)/gemm_core_1200_spare/6_2_recover.odb

# ----------------------------------------------------------------------------
# Targets of the tape-out build
# ----------------------------------------------------------------------------
# make spare-TARGET runs a target of the tile and core rules, the own checks
# and the views on the tape-out build's levels, with the checks and views in
# folders of their own.
spare_make = $(MAKE) --no-print-directory gemm_tile_level=gemm_tile_1200_spare \
                 gemm_core_level=gemm_core_1200_spare CHECKS=$(BUILD)/checks-1.3 HANDOFF=$(BUILD)/views-1.3

spare-%: FORCE
	@$(spare_make) $*

# The core's synthesis reads the tape-out tile's views and release 1.1's
# patched RTL.
$(BUILD)/gemm_core_1200_spare/1_synth.key: progress-sources
ifneq ($(gemm_core_level),gemm_core_1200_spare)
$(BUILD)/gemm_core_1200_spare/1_synth.key: spare-tile-views
endif

# ----------------------------------------------------------------------------
# Metal-only change trial
# ----------------------------------------------------------------------------
# A change list of tests/cases is made on the tape-out core's final database
# by the metal-only stage, in a run folder of its own, on the tape-out
# tile's views.
ECO_LEVELS                                += gemm_core_1200_spare_trial
gemm_core_1200_spare_trial_DIR            := $(BUILD)/gemm_core_1200_spare_trial
STAGES_gemm_core_1200_spare_trial          = 7_1_metal
ECO_START_gemm_core_1200_spare_trial       = 6_start.odb
ARRAYS_gemm_core_1200_spare_trial_metal    = design corners metal

spare_core_trial = $(gemm_core_1200_spare_trial_DIR)
spare_core_final = $(BUILD)/gemm_core_1200_spare/6_final

$(spare_core_trial)/6_start.key: FORCE $(spare_core_final).def
	@mkdir -p $(@D)
	@RUN_DIR=$(spare_core_trial) $(KEY) $@ flow/gemm_core_1200_spare_trial/settings.tcl "" "$(PNR_VERSION)" \
	    $(spare_core_final).def

$(spare_core_trial)/6_start.odb: $(spare_core_trial)/6_start.key $(spare_core_final).odb
	@cp $(spare_core_final).odb $@
	@cp $(spare_core_final).def $(spare_core_trial)/6_start.def

$(spare_core_trial)/7_1_metal.gds: $(spare_core_trial)/7_1_metal.odb $(gemm_core_views)/gemm_tile.gds flow/gemm_core/gds.py
	@echo "== gemm_core_1200_spare_trial GDS"
	@klayout -zz -r flow/gemm_core/gds.py -rd design=gemm_core -rd def_file=$(spare_core_trial)/7_1_metal.def \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(gemm_core_lefs)" -rd cell_gds="$(gemm_core_gds)" \
	    -rd block_gds="$(gemm_core_views)/gemm_tile.gds" -rd empty="fakeram_*" -rd out=$@ \
	    > $(spare_core_trial)/7_1_metal.gds.log 2>&1 \
	    || { tail -n 20 $(spare_core_trial)/7_1_metal.gds.log; exit 1; }

.PHONY: gemm_core_1200_spare_trial
gemm_core_1200_spare_trial: $(spare_core_trial)/7_1_metal.gds

# ----------------------------------------------------------------------------
# Trials of the metal-only stage
# ----------------------------------------------------------------------------
# Each trial is signed off on equivalence, the base layers, setup and hold
# and routing, in a run of its own.
TRIAL_CHECKS   = frozen,equiv,slack,routing

.PHONY: spare-trials
spare-trials:
	@status=0; \
	for level in gemm_tile_1200_spare gemm_core_1200_spare; do \
	    $(spare_make) $${level}_trial || { status=1; continue; }; \
	    signoff run signoff/$${level}_trial.toml --only $(TRIAL_CHECKS) -j $(SIGNOFF_CORES) \
	        --out $(BUILD)/signoff/$${level}_trial || status=1; \
	done; \
	exit $$status

# The same stage with the slowest spare, an XOR passing its first input,
# farther from the register (tests/cases/spare_trial_LEVEL_xor.txt). It
# leaves its databases in the trial folders, whose stage the next
# spare-trials builds again, since its key follows the change list.
.PHONY: spare-trials-xor
spare-trials-xor:
	@status=0; \
	for level in gemm_tile_1200_spare gemm_core_1200_spare; do \
	    short=$${level#gemm_}; short=$${short%%_*}; \
	    TRIAL_CASE=tests/cases/spare_trial_$${short}_xor.txt $(spare_make) $${level}_trial || { status=1; continue; }; \
	    signoff run signoff/$${level}_trial.toml --only $(TRIAL_CHECKS) -j $(SIGNOFF_CORES) \
	        --out $(BUILD)/signoff/$${level}_trial_xor || status=1; \
	done; \
	exit $$status
