# ----------------------------------------------------------------------------
# corners.tcl  Corners of the ECO stages, as at the released core
# ----------------------------------------------------------------------------

source flow/gemm_core/corners.tcl
