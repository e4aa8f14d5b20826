# ----------------------------------------------------------------------------
# global.tcl  Global placement by wire length
# ----------------------------------------------------------------------------

source flow/common/setup.tcl

global_placement -density $global(density) -random_seed $global(seed)

save_stage
