# ----------------------------------------------------------------------------
# corners.tcl  Corners of the tape-out core, with the tile and SRAM views
# ----------------------------------------------------------------------------

# The stages that look for a level's own corners script before they read
# its settings find this one, so they time the tile and SRAM views.
source flow/gemm_core/corners.tcl
