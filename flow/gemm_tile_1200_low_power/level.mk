# ----------------------------------------------------------------------------
# level.mk  Tile of the power-recovery build
# ----------------------------------------------------------------------------

# The power-recovery build runs the tape-out tile's stages, spares, lock and
# leakage recovery included, on the patched RTL of release 1.5.
LEVELS                                += gemm_tile_1200_low_power
BASE_gemm_tile_1200_low_power          = gemm_tile
STAGES_gemm_tile_1200_low_power        = 2_1_floorplan 2_2_scan 2_3_pins 2_4_grid \
                                         3_1_global 3_1_spares 3_2_repair 3_3_timing 3_4_detail \
                                         4_1_chains 4_2_tree 4_3_lock 5_1_groute 5_2_droute \
                                         5_3_eco 6_1_fill 6_2_recover
FINAL_gemm_tile_1200_low_power         = 6_2_recover
PATHS_gemm_tile_1200_low_power         = 3_4_detail

ARRAYS_gemm_tile_1200_low_power_spares  = design spares
ARRAYS_gemm_tile_1200_low_power_lock    = design spares
ARRAYS_gemm_tile_1200_low_power_recover = design corners tree recover

# The tile rules are read before this file, so the final database's rule
# learns of the recovery stage here.
$(BUILD)/gemm_tile_1200_low_power/6_final.odb $(BUILD)/gemm_tile_1200_low_power/6_final.def: \
    $(BUILD)/gemm_tile_1200_low_power/6_2_recover.odb

# Synthesis reads the patched copy, which low-power-sources writes.
$(BUILD)/gemm_tile_1200_low_power/1_synth.key: low-power-sources

# ----------------------------------------------------------------------------
# Targets of the power-recovery build
# ----------------------------------------------------------------------------
# make low-power-TARGET runs a target of the tile and core rules, the own
# checks and the views on the power-recovery build's levels, with the
# checks and views in folders of their own.
low_power_make = $(MAKE) --no-print-directory gemm_tile_level=gemm_tile_1200_low_power \
                     gemm_core_level=gemm_core_1200_low_power CHECKS=$(BUILD)/checks-1.5 HANDOFF=$(BUILD)/views-1.5

low-power-%: FORCE
	@$(low_power_make) $*

# ----------------------------------------------------------------------------
# Metal-only change trial
# ----------------------------------------------------------------------------
# A change list of tests/cases is made on the power-recovery tile's final
# database by the metal-only stage, in a run folder of its own. Its start is
# a copy of that database, keyed by the content of its DEF.
ECO_LEVELS                                   += gemm_tile_1200_low_power_trial
gemm_tile_1200_low_power_trial_DIR           := $(BUILD)/gemm_tile_1200_low_power_trial
STAGES_gemm_tile_1200_low_power_trial         = 7_1_metal
ECO_START_gemm_tile_1200_low_power_trial      = 6_start.odb
ARRAYS_gemm_tile_1200_low_power_trial_metal   = design corners metal

low_power_tile_trial = $(gemm_tile_1200_low_power_trial_DIR)
low_power_tile_final = $(BUILD)/gemm_tile_1200_low_power/6_final

$(low_power_tile_trial)/6_start.key: FORCE $(low_power_tile_final).def
	@mkdir -p $(@D)
	@RUN_DIR=$(low_power_tile_trial) $(KEY) $@ flow/gemm_tile_1200_low_power_trial/settings.tcl "" "$(PNR_VERSION)" \
	    $(low_power_tile_final).def

$(low_power_tile_trial)/6_start.odb: $(low_power_tile_trial)/6_start.key $(low_power_tile_final).odb
	@cp $(low_power_tile_final).odb $@
	@cp $(low_power_tile_final).def $(low_power_tile_trial)/6_start.def

$(low_power_tile_trial)/7_1_metal.gds: $(low_power_tile_trial)/7_1_metal.odb flow/common/gds.py
	@echo "== gemm_tile_1200_low_power_trial GDS"
	@klayout -zz -r flow/common/gds.py -rd design=gemm_tile -rd def_file=$(low_power_tile_trial)/7_1_metal.def \
	    -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(gemm_tile_lefs)" -rd cell_gds="$(gemm_tile_gds)" -rd out=$@ \
	    > $(low_power_tile_trial)/7_1_metal.gds.log 2>&1 \
	    || { tail -n 20 $(low_power_tile_trial)/7_1_metal.gds.log; exit 1; }

.PHONY: gemm_tile_1200_low_power_trial
gemm_tile_1200_low_power_trial: $(low_power_tile_trial)/7_1_metal.gds
