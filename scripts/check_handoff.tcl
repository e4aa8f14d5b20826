# ----------------------------------------------------------------------------
# check_handoff.tcl  Hand-off netlist, parasitics and constraints read back
# ----------------------------------------------------------------------------

# Usage: LEVEL=gemm_tile|gemm_core MODE=func|capture|shift VIEWS=FOLDER
#        sta -no_splash -exit scripts/check_handoff.tcl
#
# The level's netlist is linked at SS, with the tile as its Liberty view at
# the top, and takes its parasitics and the constraints of one mode.
set level   $::env(LEVEL)
set mode    $::env(MODE)
set handoff $::env(VIEWS)
source flow/$level/settings.tcl
source flow/common/platform.tcl
set failed 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failed
}

set netlist $handoff/$level/$level.v
set spef    $handoff/$level/$level.spef
set sdc     $handoff/$level/${level}_$mode.sdc
set model   $handoff/$level/${level}_ss.lib
foreach file [list $netlist $spef $sdc $model] {
    if {![file exists $file]} {
        error "check_handoff: no $file"
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
foreach lib [platform_libs SS $design(flavours)] {
    read_liberty $lib
}
if {[info exists design(macro_libs)]} {
    read_liberty $handoff/gemm_tile/gemm_tile_ss.lib
    foreach lib $design(macro_libs) {
        if {![string match *gemm_tile* [file tail $lib]]} {
            read_liberty $lib
        }
    }
}
read_verilog $netlist
link_design $level
puts "handoff $level: $netlist links with [llength [get_cells *]] cells"

# The netlist's ports are those of the level's Liberty view. Buses stand
# beside their bits in the view, so a name is taken only where no other
# name is one of its bits.
read_liberty $model
set library [file rootname [file tail $model]]
set lib_ports {}
foreach port [get_lib_pins $library/$level/*] {
    dict set lib_ports [get_name $port] [get_property $port direction]
}
foreach name [dict keys $lib_ports] {
    if {[llength [lsearch -all -glob [dict keys $lib_ports] "$name\\\[*"]]} {
        dict unset lib_ports $name
    }
}
set same 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $lib_ports $name]} {
        fail "port $name of the netlist is no port of $library"
        continue
    }
    if {[dict get $lib_ports $name] ne [get_property $port direction]} {
        fail "port $name is [get_property $port direction], in $library [dict get $lib_ports $name]"
    } else {
        incr same
    }
    dict unset lib_ports $name
}
foreach name [dict keys $lib_ports] {
    fail "port $name of $library is no port of the netlist"
}
puts "handoff $level: $same ports as in $library"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The hand-off constraints stand alone: they name no helper of the sign-off
# machine and read without a warning.
set file [open $sdc]
set text [read $file]
close $file
foreach word {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival SIGNOFF_MODE} {
    if {[string first $word $text] >= 0} {
        fail "$sdc names $word"
    }
}
if {[regexp -line {^\s*source\M.*$} $text line]} {
    fail "$sdc sources another file: $line"
}

with_output_to_variable messages [list read_sdc $sdc]
foreach line [split [string trim $messages] "\n"] {
    if {$line ne ""} {
        fail "read_sdc: $line"
    }
}
foreach clock [all_clocks] {
    puts [format "handoff %s %s: clock %s period %.1f ps" $level $mode [get_name $clock] [get_property $clock period]]
}
foreach line [regexp -all -inline -line {^set_case_analysis .*$} $text] {
    puts "handoff $level $mode: $line"
}
if {![llength [all_clocks]]} {
    fail "$sdc defines no clock"
}

# Every port but the clock sources has a budget, in whatever mode.
set budgeted {}
foreach {- names} [regexp -all -inline -line {^set_(?:input|output)_delay .*\[get_ports \{([^\}]*)\}\]\s*$} $text] {
    foreach name $names {
        dict set budgeted $name 1
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}
set missing {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![dict exists $budgeted $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] ports without a budget: [lrange $missing 0 9]"
}
puts "handoff $level $mode: [dict size $budgeted] ports with a budget, [llength $clock_ports] clock ports"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $spef
source scripts/parasitics.tcl
require_parasitics check_handoff
proc shown {slack} {
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        return [format "%.1f ps" $slack]
    }
    return "none"
}
set setup [shown [worst_slack -max]]
set hold  [shown [worst_slack -min]]
if {$setup eq "none" && $hold eq "none"} {
    puts "handoff $level $mode at SS: no constrained path"
} else {
    puts "handoff $level $mode at SS: setup WNS $setup, hold WNS $hold"
}

if {$failed} {
    error "check_handoff: $failed faults in the hand-off views of $level in $mode mode"
}
