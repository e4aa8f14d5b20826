# ----------------------------------------------------------------------------
# level.mk  Tile stages and make targets
# ----------------------------------------------------------------------------

LEVELS              += gemm_tile

STAGES_gemm_tile     = 2_1_floorplan 2_2_scan 2_3_pins 2_4_grid \
                       3_1_global 3_2_repair 3_3_timing 3_4_detail \
                       4_1_chains 4_2_tree
TARGETS_gemm_tile = floorplan:2_4_grid global:3_3_timing place:3_4_detail

# The grid takes the PE columns from the pin settings.
ARRAYS_gemm_tile_grid = design pins grid

# Checks run on the floorplan and on the database of global placement.
FLOORPLAN_gemm_tile  = 2_4_grid
CHECKED_gemm_tile    = 3_3_timing

# The chains and the tree place their new cells with the detail settings.
ARRAYS_gemm_tile_chains = design chains detail
ARRAYS_gemm_tile_tree   = design corners tree detail
