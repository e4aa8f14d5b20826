# ----------------------------------------------------------------------------
# global.tcl  Timing-driven global placement of the top
# ----------------------------------------------------------------------------

source flow/common/setup.tcl

global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density $global(density) -random_seed $global(seed)

save_stage
