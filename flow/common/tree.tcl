# ----------------------------------------------------------------------------
# tree.tcl  Clock tree, timing repair at every corner and legal placement
# ----------------------------------------------------------------------------

source flow/common/corners.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is estimated on its own routing layer, whose resistance is about
# a third of the platform's clock wire value.
set_wire_rc -clock -layer $tree(wire_layer)
estimate_parasitics -placement

# Options that the layout tool alone takes come from its hook.
set ::tree_options {}
hook tree
clock_tree_synthesis \
    -root_buf             $tree(root_buffer) \
    -buf_list             $tree(buffers) \
    -sink_clustering_size $tree(cluster_size) \
    {*}$::tree_options

# A level whose tree comes out short of the latency window takes a delay
# buffer between its clock port and the tree's root (tree(root_delay)).
if {[info exists tree(root_delay)]} {
    lassign $tree(root_delay) port cell
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $cell \
        -buffer_name ${port}_root_delay -net_name ${port}_root_delay_net
}

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, so
# the constraints are read again once that arrival is known.
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
hook setup

estimate_parasitics -placement
clock_report clk $run_dir/$stage.tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $tree(setup_margin)

# A level that names hold cells (tree(hold_cells)) frees them for hold
# repair alone.
set hold_cells [expr {[info exists tree(hold_cells)] ? $tree(hold_cells) : {}}]
if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $tree(hold_margin)

# The shift mode's hold, from each QN to the next SI, is repaired with the
# constraints of that mode, which then give way to those of the main mode.
foreach mode [list $tree(shift_mode) $::env(SIGNOFF_MODE)] {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $design(sdc)
    hook setup
    if {$mode eq $tree(shift_mode)} {
        repair_timing -hold -hold_margin $tree(hold_margin)
    }
}
if {[llength $hold_cells]} {
    set_dont_use $hold_cells
}

detailed_placement -max_displacement $detail(max_displacement)
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_report clk $run_dir/$stage
foreach corner $corners(timing) {
    puts [format "%-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
source flow/common/report.tcl

save_stage
