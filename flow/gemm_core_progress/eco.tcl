# ----------------------------------------------------------------------------
# eco.tcl  Timing repair of the ECO layout, with M6 and M7 held
# ----------------------------------------------------------------------------
# The released core's ECO stage (flow/common/eco.tcl), with three of the
# layout commands it calls wrapped so that M6 and M7 stay as released
# (hold.tcl): the first incremental global route, ahead of repair, takes
# the nets with wires there and the cells' places; legal placement keeps
# resized and new cells off those nets' shapes on the pin layers; and the
# detailed router holds them and keeps to M2 to M5.

rename global_route eco_global_route
proc global_route {args} {
    if {"-start_incremental" in $args && ![info exists ::upper_nets]} {
        source flow/gemm_core_progress/hold.tcl
    }
    eco_global_route {*}$args
}

rename detailed_placement eco_detailed_placement
proc detailed_placement {args} {
    block_held_pins
    eco_detailed_placement {*}$args
    clear_held_pins
}

rename detailed_route eco_detailed_route
proc detailed_route {args} {
    global patch
    set at [lsearch -exact $args -top_routing_layer]
    if {$at < 0} {
        error "eco: detailed_route without -top_routing_layer"
    }
    lset args [expr {$at + 1}] [lindex [split $patch(signal_layers) -] 1]
    set held [hold_upper_nets]
    eco_detailed_route {*}$args
    release_upper_nets $held
}

source flow/common/eco.tcl
