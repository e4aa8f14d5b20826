# ----------------------------------------------------------------------------
# groute.tcl  Global routing and its timing at every corner
# ----------------------------------------------------------------------------

# Port delays count from the clock arrival of the built tree.
set ::clock_tree_built 1
source flow/common/corners.tcl
set_propagated_clock [all_clocks]

global_route \
    -congestion_iterations  $groute(iterations) \
    -congestion_report_file $run_dir/$stage.congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
clock_report clk $run_dir/$stage
foreach corner $corners(timing) {
    puts [format "%-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
source flow/common/report.tcl

save_stage
