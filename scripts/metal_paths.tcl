# ----------------------------------------------------------------------------
# metal_paths.tcl  Setup and hold of a metal-only change's new paths
# ----------------------------------------------------------------------------

# Usage: SETTINGS=FILE RUN_DIR=FOLDER NETLIST=FILE SPEF=FILE CORNER=SS|FF
#        PINS=LIST sta -no_splash -exit scripts/metal_paths.tcl
# SPEF is sign-off's extraction of the corner. For every pin of PINS (the
# changed registers' data, set and clear pins) the worst setup path at SS
# or hold path at FF is printed with its slack, in func mode, with the
# port budgets counted from the constraints' reference registers.
source $::env(SETTINGS)
source flow/common/platform.tcl
set corner $::env(CORNER)

foreach file [list $::env(NETLIST) $::env(SPEF)] {
    if {![file exists $file]} {
        error "metal_paths: no $file"
    }
}
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}
foreach lib $corners(macro_libs,[expr {$corner eq "FF" ? "FF" : "SS"}]) {
    if {[file pathtype $lib] eq "relative" && ![file exists $lib]} {
        set lib [file join $::env(RUN_DIR) $lib]
    }
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design(top)

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source scripts/parasitics.tcl
require_parasitics metal_paths

# ----------------------------------------------------------------------------
# Worst path into each pin
# ----------------------------------------------------------------------------
set kind [expr {$corner eq "FF" ? "min" : "max"}]
set worst ""
# An entry PORT>PIN takes only the paths from that input port.
foreach entry $::env(PINS) {
    set from {}
    set name $entry
    if {[regexp {^([^>]+)>(.+)$} $entry -> port name]} {
        set from [list -from [get_ports $port]]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "metal_paths: no pin $name"
    }
    sta::redirect_string_begin
    report_checks {*}$from -to $pin -path_delay $kind -digits 1
    set report [sta::redirect_string_end]
    # The constraints set no hold check on the reset ports' paths, so an
    # asynchronous set or clear has none at FF.
    if {$kind eq "min" && [regexp {/(SETN|RESETN)$} $name] && [string match "*No paths found*" $report]} {
        puts [format "path %-3s %-5s     none  no hold check on a reset path -> %s" $corner hold $name]
        continue
    }
    if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
        puts $report
        error "metal_paths: no $kind path into $name at $corner"
    }
    puts [format "path %-3s %-5s %8.1f ps  %s -> %s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack $start $name]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
    }
    puts $report
}
puts [format "metal_paths: worst %s slack at %s %.1f ps into %s" [expr {$kind eq "max" ? "setup" : "hold"}] $corner {*}$worst]
