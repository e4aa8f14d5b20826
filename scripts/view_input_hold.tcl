# ----------------------------------------------------------------------------
# view_input_hold.tcl  Hold of the AHB-Lite inputs in a core Liberty view,
#                      counted from the hclk pin
# ----------------------------------------------------------------------------

# Usage: CORE_SETTINGS=FILE VIEWS=FOLDER CORNER=SS|TT|FF [ALL=1]
#        sta -no_init -exit scripts/view_input_hold.tcl
#
# A measurement for the chip integration notes, with no limit: it prints
# the lowest hold slacks (all with ALL) of the AHB-Lite inputs when the
# core is read as its Liberty view alone. The view has no registers, so
# the core's constraints count every input delay from the hclk edge at the
# core's pin, and a minimum input delay of 0 there gives the hold that the
# view asks of the bus.
source $::env(CORE_SETTINGS)
source flow/common/platform.tcl
set corner $::env(CORNER)
set view $::env(VIEWS)/gemm_core/gemm_core_[string tolower $corner].lib
set shell $::env(VIEWS)/work/gemm_core_shell.v
foreach file [list $view $shell] {
    if {![file exists $file]} {
        error "view_input_hold: no $file"
    }
}
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}
read_liberty $view
read_verilog $shell
link_design gemm_core_shell
set ::SIGNOFF_MODE func
read_sdc $design(sdc)
set_propagated_clock [all_clocks]

# An input that the core never reads (htrans[0], for one) has no hold
# arc; those are named, not counted.
set rows {}
set unread {}
foreach port [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}] {
    set slack [get_property $port slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend rows [list [get_full_name $port] $slack]
    } else {
        lappend unread [get_full_name $port]
    }
}
if {[llength $rows] == 0} {
    error "view_input_hold: no AHB-Lite input has a hold check in $view"
}
set rows [lsort -real -index 1 $rows]
set last [expr {[info exists ::env(ALL)] ? [llength $rows] - 1 : 4}]
foreach row [lrange $rows 0 $last] {
    puts [format "view_input_hold %s %-11s %7.1f ps" $corner {*}$row]
}
puts [format "view_input_hold %s: %d inputs timed, lowest %s at %.1f ps; no hold check: %s" \
    $corner [llength $rows] {*}[lindex $rows 0] [expr {[llength $unread] ? [join $unread ", "] : "none"}]]
