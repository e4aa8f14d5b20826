# ----------------------------------------------------------------------------
# groute.tcl  Global routing of the top, repair on its routes, reports
# ----------------------------------------------------------------------------

# Port delays count from the clock arrival of the built tree.
set ::clock_tree_built 1
source flow/gemm_core/corners.tcl
set_propagated_clock [all_clocks]

global_route \
    -congestion_iterations  $groute(iterations) \
    -congestion_report_file $run_dir/$stage.congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# The routes around the SRAMs are longer than placement foresaw, so slew,
# setup and hold are repaired again on them, and the routes of the nets
# that repair touched are made anew.
estimate_parasitics -global_routing
clock_report $tree(clock_port) $run_dir/$stage.routed
foreach corner $corners(timing) {
    puts [format "%-4s setup %8.1f ps  hold %8.1f ps before repair" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $tree(setup_margin)
unset_dont_use $tree(hold_cells)
repair_timing -hold -hold_margin $tree(hold_margin) -max_buffer_percent $tree(hold_buffers)
set_dont_use $tree(hold_cells)
repair_timing -setup -setup_margin $tree(setup_margin)
detailed_placement -max_displacement $detail(max_displacement)
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
clock_report $tree(clock_port) $run_dir/$stage
foreach corner $corners(timing) {
    puts [format "%-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
source flow/common/report.tcl

save_stage
