# ----------------------------------------------------------------------------
# timing.tcl  Timing-driven global placement from the repaired netlist
# ----------------------------------------------------------------------------

source flow/common/setup.tcl

global_placement -timing_driven -incremental -density $timing(density)

estimate_parasitics -placement
source flow/common/report.tcl

save_stage
