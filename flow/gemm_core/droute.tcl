# ----------------------------------------------------------------------------
# droute.tcl  Detailed routing of the top on its global routes
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/gemm_core/corners.tcl
set_propagated_clock [all_clocks]

lassign [split $design(signal_layers) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -output_drc           $run_dir/$stage.drc.rpt \
    -verbose 1

save_stage
