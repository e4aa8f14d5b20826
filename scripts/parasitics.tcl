# ----------------------------------------------------------------------------
# parasitics.tcl  Guard against parasitics that missed the netlist
# ----------------------------------------------------------------------------

# Usage: sourced in sta after read_spef; require_parasitics SCRIPT
#
# read_spef only warns about nets that it cannot find, and the timing then
# runs on pin loads alone. Nets that the router left without a wire (pins
# that touch) have no parasitics either, so a few percent are allowed.
proc require_parasitics {script} {
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
        error "$script: no annotation report"
    }
    set nets [llength [get_nets -hierarchical *]]
    puts "$script: $missing of $nets nets without parasitics"
    if {$missing > 0.05 * $nets} {
        error "$script: $missing of $nets nets have no parasitics"
    }
}
