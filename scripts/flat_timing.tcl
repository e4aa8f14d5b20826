# ----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold of the top and its tiles read flat
# ----------------------------------------------------------------------------

# Usage: MODE=func|capture|shift CORNER=SS|FF CORE_NETLIST=FILE
#        CORE_SPEF=FILE TILE_NETLIST=FILE TILE_SPEF=FILE PORTS=FILE
#        sta -no_splash -exit scripts/flat_timing.tcl
set mode $::env(MODE)
set sdc  constraints/gemm_core.sdc
source scripts/flat_design.tcl
source scripts/tile_ports.tcl

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
report_checks -path_delay max -digits 1 -format end -group_path_count 5
report_checks -path_delay min -digits 1 -format end -group_path_count 5

# ----------------------------------------------------------------------------
# Paths through tile ports
# ----------------------------------------------------------------------------
# Every port's slack goes to PORTS, for the comparison with the tile views.
set rows [tile_port_slacks]
set file [open $::env(PORTS) w]
foreach row $rows {
    puts $file $row
}
close $file

set port_setup ""
set port_hold  ""
foreach row $rows {
    lassign $row name row_setup row_hold
    if {$row_setup ne "" && ($port_setup eq "" || $row_setup < [lindex $port_setup 1])} {
        set port_setup [list $name $row_setup]
    }
    if {$row_hold ne "" && ($port_hold eq "" || $row_hold < [lindex $port_hold 1])} {
        set port_hold [list $name $row_hold]
    }
}
foreach {worst kind} [list $port_setup max $port_hold min] {
    if {$worst ne ""} {
        report_checks -path_delay $kind -through [get_pins [lindex $worst 0]] -digits 1
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
proc shown {slack} {
    if {[string is double -strict $slack] && $slack < 1e20} {
        return [format %.1f $slack]
    }
    return none
}
puts [format "through tile ports %s %s: setup %s ps at %s, hold %s ps at %s, %d ports" $mode $corner \
    [shown [lindex $port_setup 1]] [lindex $port_setup 0] \
    [shown [lindex $port_hold 1]] [lindex $port_hold 0] [llength $rows]]
puts [format "flat %s %s: setup WNS %s ps, hold WNS %s ps (at least 0)" $mode $corner \
    [shown $setup] [shown $hold]]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "flat_timing: no constrained path in $mode mode at $corner"
}
if {$setup < 0 || $hold < 0} {
    error "flat_timing: negative slack in $mode mode at $corner"
}
