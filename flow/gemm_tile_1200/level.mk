# ----------------------------------------------------------------------------
# level.mk  Tile of the 1200 MHz grade
# ----------------------------------------------------------------------------

# The grade runs the tile's stages and scripts with its own settings, in its
# own run folder.
LEVELS                    += gemm_tile_1200
BASE_gemm_tile_1200        = gemm_tile
PATHS_gemm_tile_1200       = 3_4_detail
