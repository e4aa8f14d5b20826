# ----------------------------------------------------------------------------
# model_compare.tcl  Tile timing views against flat timing at tile ports
# ----------------------------------------------------------------------------

# Usage: MODE=func|capture|shift CORNER=SS|TT|FF CORE_NETLIST=FILE
#        CORE_SPEF=FILE TILE_LIB=FILE FLAT_PORTS=FILE LIMIT=PS
#        sta -no_splash -exit scripts/model_compare.tcl
#
# FLAT_PORTS is what flat_timing.tcl wrote in the same mode at the same corner.
source $::env(CORE_SETTINGS)
source flow/common/platform.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)

foreach file [list $::env(CORE_NETLIST) $::env(CORE_SPEF) $::env(TILE_LIB) $::env(FLAT_PORTS)] {
    if {![file exists $file]} {
        error "model_compare: no $file"
    }
}

# The top as the sign-off times it, each tile by its view at this corner
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}
foreach lib $design(macro_libs) {
    if {![string match *gemm_tile* [file tail $lib]]} {
        read_liberty $lib
    }
}
read_liberty $::env(TILE_LIB)
read_verilog $::env(CORE_NETLIST)
link_design gemm_core

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc constraints/gemm_core.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CORE_SPEF)
source scripts/parasitics.tcl
require_parasitics model_compare

# ----------------------------------------------------------------------------
# Slack through each tile port, view against flat
# ----------------------------------------------------------------------------
source scripts/tile_ports.tcl
set file [open $::env(FLAT_PORTS)]
foreach row [split [string trim [read $file]] "\n"] {
    lassign $row name setup hold
    set flat($name) [list $setup $hold]
}
close $file

set worst     {}
set unmatched 0
set view_only 0
set compared  0
set over      0
foreach row [tile_port_slacks] {
    lassign $row name view_setup view_hold
    if {![info exists flat($name)]} {
        puts "FAIL $name has no flat slack"
        incr unmatched
        continue
    }
    foreach kind {setup hold} view [list $view_setup $view_hold] truth $flat($name) {
        # The views are written in func mode. In shift mode flat timing
        # drops the functional ports, since scan_en selects every flop's
        # scan input, and the scan ports too, since this timer passes no
        # edge through a clock gate whose test enable is held at 1. Those
        # ports are counted apart. Their arcs are the func mode's, which
        # the func and capture comparisons cover.
        if {$view ne "" && $truth eq "" && $mode eq "shift"} {
            incr view_only
            continue
        }
        if {($view eq "") != ($truth eq "")} {
            puts "FAIL $name $kind is timed only [expr {$view eq "" ? "flat" : "by the view"}]"
            incr unmatched
            continue
        }
        if {$view eq ""} {
            continue
        }
        set error [expr {$view - $truth}]
        incr compared
        if {abs($error) > $::env(LIMIT)} {
            incr over
        }
        if {![dict exists $worst $kind] || abs($error) > abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $error $name $view $truth]
        }
    }
}

foreach kind {setup hold} {
    if {[dict exists $worst $kind]} {
        lassign [dict get $worst $kind] error name view truth
        puts [format "%-5s %s: view %.1f ps, flat %.1f ps, error %+.1f ps" $kind $name $view $truth $error]
    }
}
set largest 0.0
dict for {kind entry} $worst {
    set largest [expr {max($largest, abs([lindex $entry 0]))}]
}
puts [format "tile views in %s at %s against flat timing: %.1f ps at most (at most %s ps), %d of %d slacks over, %d unmatched, %d timed by the view alone in shift" \
    $mode $corner $largest $::env(LIMIT) $over $compared $unmatched $view_only]
if {$compared == 0} {
    error "model_compare: no tile port slack to compare in $mode at $corner"
}
if {$unmatched || $largest > $::env(LIMIT)} {
    error "model_compare: the tile views leave flat timing in $mode at $corner"
}
