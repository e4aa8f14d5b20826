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

