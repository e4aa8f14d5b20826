# ----------------------------------------------------------------------------
# level.mk  Tile of the tape-out build
# ----------------------------------------------------------------------------

# The tape-out build runs the tile's stages with spare clusters after global
# placement, the spare flops fixed after the tree, and leakage recovery
# after fill.
LEVELS                          += gemm_tile_1200_spare
BASE_gemm_tile_1200_spare        = gemm_tile
STAGES_gemm_tile_1200_spare      = 2_1_floorplan 2_2_scan 2_3_pins 2_4_grid \
                                   3_1_global 3_1_spares 3_2_repair 3_3_timing 3_4_detail \
                                   4_1_chains 4_2_tree 4_3_lock 5_1_groute 5_2_droute \
                                   5_3_eco 6_1_fill 6_2_recover
FINAL_gemm_tile_1200_spare       = 6_2_recover
PATHS_gemm_tile_1200_spare       = 3_4_detail

ARRAYS_gemm_tile_1200_spare_spares  = design spares
ARRAYS_gemm_tile_1200_spare_lock    = design spares
ARRAYS_gemm_tile_1200_spare_recover = design corners tree recover

# The tile rules are read before this file, so the final database's rule
# learns of the recovery stage here.
$(BUILD)/gemm_tile_1200_spare/6_final.odb $(BUILD)/gemm_tile_1200_spare/6_final.def: \
    $(BUILD)/gemm_tile_1200_spare/6_2_recover.odb

# ----------------------------------------------------------------------------
# Metal-only change trial
# ----------------------------------------------------------------------------
# A change list of tests/cases is made on the tape-out tile's final database
# by the metal-only stage, in a run folder of its own. Its start is a copy of
# that database, keyed by the content of its DEF.
ECO_LEVELS                                += gemm_tile_1200_spare_trial
gemm_tile_1200_spare_trial_DIR            := $(BUILD)/gemm_tile_1200_spare_trial
STAGES_gemm_tile_1200_spare_trial          = 7_1_metal
ECO_START_gemm_tile_1200_spare_trial       = 6_start.odb
ARRAYS_gemm_tile_1200_spare_trial_metal    = design corners metal

spare_tile_trial = $(gemm_tile_1200_spare_trial_DIR)
spare_tile_final = $(BUILD)/gemm_tile_1200_spare/6_final

$(spare_tile_trial)/6_start.key: FORCE $(spare_tile_final).def
	@mkdir -p $(@D)
	@RUN_DIR=$(spare_tile_trial) $(KEY) $@ flow/gemm_tile_1200_spare_trial/settings.tcl "" "$(PNR_VERSION)" \
	    $(spare_tile_final).def

$(spare_tile_trial)/6_start.odb: $(spare_tile_trial)/6_start.key $(spare_tile_final).odb
	@cp $(spare_tile_final).odb $@
	@cp $(spare_tile_final).def $(spare_tile_trial)/6_start.def

$(spare_tile_trial)/7_1_metal.gds: $(spare_tile_trial)/7_1_metal.odb flow/common/gds.py
	@echo "== gemm_tile_1200_spare_trial GDS"
	@klayout -zz -r flow/common/gds.py -rd design=gemm_tile -rd def_file=$(spare_tile_trial)/7_1_metal.def \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(gemm_tile_lefs)" -rd cell_gds="$(gemm_tile_gds)" -rd out=$@ \
	    > $(spare_tile_trial)/7_1_metal.gds.log 2>&1 \
	    || { tail -n 20 $(spare_tile_trial)/7_1_metal.gds.log; exit 1; }

.PHONY: gemm_tile_1200_spare_trial
gemm_tile_1200_spare_trial: $(spare_tile_trial)/7_1_metal.gds
