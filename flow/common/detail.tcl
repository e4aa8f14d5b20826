# ----------------------------------------------------------------------------
# detail.tcl  Legal placement and the placed timing report
# ----------------------------------------------------------------------------

source flow/common/setup.tcl

detailed_placement -max_displacement $detail(max_displacement)
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
source flow/common/report.tcl

save_stage
