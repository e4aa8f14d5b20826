# ----------------------------------------------------------------------------
# level.mk  Clock tree power trial on the tape-out tile
# ----------------------------------------------------------------------------

# The tree stage runs again on the tape-out tile's stitched database with
# the tree settings of one variant (POWER_TREE), in a run folder of its
# own. Its start is a copy of that database, keyed by the content of its
# DEF, so placement and chains are not redone. The copy names no rule of
# the tape-out tile as its prerequisite, so that no make call of the trial
# can start the tape-out tile's own stages again.
ECO_LEVELS                               += gemm_tile_1200_power_trial
gemm_tile_1200_power_trial_DIR           := $(BUILD)/gemm_tile_1200_power_trial
STAGES_gemm_tile_1200_power_trial         = 4_2_tree
ECO_START_gemm_tile_1200_power_trial      = 4_1_start.odb
ARRAYS_gemm_tile_1200_power_trial_tree    = design corners tree detail

power_tile_trial  = $(gemm_tile_1200_power_trial_DIR)
power_tile_chains = $(BUILD)/gemm_tile_1200_spare/4_1_chains

$(power_tile_trial)/4_1_start.key: FORCE $(power_tile_chains).def
	@mkdir -p $(@D)
	@RUN_DIR=$(power_tile_trial) $(KEY) $@ flow/gemm_tile_1200_power_trial/settings.tcl "" "$(PNR_VERSION)" \
	    $(power_tile_chains).def

$(power_tile_trial)/4_1_start.odb: $(power_tile_trial)/4_1_start.key
	@cp $(power_tile_chains).odb $@
	@cp $(power_tile_chains).def $(power_tile_trial)/4_1_start.def
