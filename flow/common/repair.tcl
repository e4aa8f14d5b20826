# ----------------------------------------------------------------------------
# repair.tcl  Slew, load and fanout repair on the placed netlist
# ----------------------------------------------------------------------------

source flow/common/setup.tcl

estimate_parasitics -placement
repair_design

save_stage
