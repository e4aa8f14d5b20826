# ----------------------------------------------------------------------------
# check_tile_latency.tcl  Tile clock latency from its clk pin to every flop
# ----------------------------------------------------------------------------

# Usage: SETTINGS=FILE NETLIST=FILE SPEF=FILE CORNER=SS|FF LOW=PS HIGH=PS
#        SCRATCH=FOLDER sta -no_splash -exit scripts/check_tile_latency.tcl
source $::env(SETTINGS)
source flow/common/platform.tcl
set corner $::env(CORNER)

foreach file [list $::env(NETLIST) $::env(SPEF)] {
    if {![file exists $file]} {
        error "check_tile_latency: no $file"
    }
}
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design(top)

# The driving cell on clk would add its own delay ahead of the pin, so the
# constraints are read without it, as for the tile's timing views.
set source [open $design(sdc)]
set lines  [split [read $source] "\n"]
close $source
set sdc [file join $::env(SCRATCH) $design(top).latency.sdc]
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $copy

set ::SIGNOFF_MODE   func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source scripts/parasitics.tcl
require_parasitics check_tile_latency

# ----------------------------------------------------------------------------
# Latency of every flop
# ----------------------------------------------------------------------------
# A flop's latency is the mean of its early and late arrival, which is the
# arrival without the 5% derates.
set lowest  ""
set highest ""
set flops   0
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "check_tile_latency: no clock arrives at [get_full_name $pin]"
    }
    set latency [expr {($early + $late) / 2.0}]
    if {$lowest eq "" || $latency < [lindex $lowest 0]} {
        set lowest [list $latency [get_full_name $pin]]
    }
    if {$highest eq "" || $latency > [lindex $highest 0]} {
        set highest [list $latency [get_full_name $pin]]
    }
    incr flops
}
if {$flops == 0} {
    error "check_tile_latency: no flop on clk"
}

puts [format "lowest  %6.1f ps at %s" {*}$lowest]
puts [format "highest %6.1f ps at %s" {*}$highest]
puts [format "clock latency %s %.1f to %.1f ps (%s to %s ps) at %d flops" $corner \
    [lindex $lowest 0] [lindex $highest 0] $::env(LOW) $::env(HIGH) $flops]
if {[lindex $lowest 0] < $::env(LOW) || [lindex $highest 0] > $::env(HIGH)} {
    error "check_tile_latency: latency at $corner leaves $::env(LOW) to $::env(HIGH) ps"
}
