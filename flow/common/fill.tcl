# ----------------------------------------------------------------------------
# fill.tcl  Row fill, supply connections and the final timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/common/corners.tcl
set_propagated_clock [all_clocks]

# Each flavour's rows take that flavour's fillers.
set fillers {}
foreach vt $design(flavours) {
    foreach cell $fill(cells) {
        lappend fillers ${cell}_ASAP7_75t_$platform(suffix,$vt)
    }
}
filler_placement $fillers

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The final timing extracts the written DEF, so the layout is saved first.
save_stage

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
source flow/common/wires.tcl
read_wires $run_dir/$stage.def $run_dir/$stage.spef
clock_report clk $run_dir/$stage
foreach corner $corners(timing) {
    puts [format "%-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
source flow/common/report.tcl
