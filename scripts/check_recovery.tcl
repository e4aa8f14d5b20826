# ----------------------------------------------------------------------------
# check_recovery.tcl  Swapped cells against the spare reserve at sign-off
# ----------------------------------------------------------------------------

# Usage: SETTINGS=FILE RUN_DIR=FOLDER NETLIST=FILE SPEF=FILE SWAPS=FILE
#        sta -no_splash -exit scripts/check_recovery.tcl
# SPEF is sign-off's extraction of the level at SS, and SWAPS the recovery
# stage's list of swapped cells with their slack in the flow.
source $::env(SETTINGS)
source flow/common/platform.tcl

foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SWAPS)] {
    if {![file exists $file]} {
        error "check_recovery: no $file"
    }
}
foreach lib [platform_libs SS $design(flavours)] {
    read_liberty $lib
}
if {[info exists design(macro_libs)]} {
    foreach lib $design(macro_libs) {
        if {[file pathtype $lib] eq "relative" && ![file exists $lib]} {
            set lib [file join $::env(RUN_DIR) $lib]
        }
        read_liberty $lib
    }
}
read_verilog $::env(NETLIST)
link_design $design(top)

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source scripts/parasitics.tcl
require_parasitics check_recovery

# ----------------------------------------------------------------------------
# Slack through every swapped cell
# ----------------------------------------------------------------------------
# A later metal-only change may put one spare gate into any recovered path,
# so each must keep the reserve at sign-off.
set reserve $recover(reserve)
set in [open $::env(SWAPS)]
gets $in
set count 0
set below 0
set worst ""
set largest_gap 0.0
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 4} {
        error "check_recovery: unread line '$line'"
    }
    lassign $words name from to flow_slack
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        error "check_recovery: no cell $name in $::env(NETLIST)"
    }
    if {[get_property $cell ref_name] ne $to} {
        puts "FAIL $name is [get_property $cell ref_name], not $to"
        incr below
        continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    incr count
    set largest_gap [expr {max($largest_gap, $flow_slack - $slack)}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
    }
    if {$slack < $reserve} {
        puts [format "FAIL %s: %.1f ps at sign-off, %.1f ps in the flow, reserve %s ps" $name $slack $flow_slack $reserve]
        incr below
    }
}
close $in
if {$count == 0} {
    error "check_recovery: no swapped cell in $::env(SWAPS)"
}
puts [format "recovery: %d swapped cells, worst %.1f ps at sign-off (%s), reserve %s ps, largest flow-to-sign-off gap %.1f ps" \
    $count [lindex $worst 0] [lindex $worst 1] $reserve $largest_gap]
if {$below} {
    error "check_recovery: $below swapped cells below the reserve"
}
