# ----------------------------------------------------------------------------
# inputs.tcl  Hold delay on bus inputs, counted from their clock pin
# ----------------------------------------------------------------------------

# The chip's masters launch the bus inputs from a clock that reaches the
# core's clock pin, not its registers. Each input named in bus_hold(ports) is
# padded with delay cells next to its port until its hold slack at
# bus_hold(corner), counted from the clock pin, reaches bus_hold(target).
source $::env(SETTINGS)
set ::clock_tree_built 1
set level_corners [file join [file dirname $::env(SETTINGS)] corners.tcl]
if {![file exists $level_corners] && [info exists design(base_level)]} {
    set level_corners flow/$design(base_level)/corners.tcl
}
if {[file exists $level_corners]} {
    source $level_corners
} else {
    source flow/common/corners.tcl
}
set_propagated_clock [all_clocks]
set block  [ord::get_db_block]
set input  [file rootname $::env(STAGE_INPUT)]
set prefix $run_dir/$stage

source flow/common/wires.tcl

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# The constraints count input delays from a register near the mean clock
# arrival. For the pin's count they are set to 0 from the clock's edge at
# the pin, and read again from the constraints afterwards, with the wires.
proc from_pin {} {
    global bus_hold
    set_input_delay -clock $bus_hold(clock) -min 0 [get_ports $bus_hold(ports)]
}

proc as_constrained {spef} {
    global design corners
    read_sdc $design(sdc)
    set_propagated_clock [all_clocks]
    hook setup
    foreach corner $corners(timing) {
        read_spef -corner $corner $spef
    }
}

proc pin_slack {port} {
    global bus_hold
    set path [lindex [find_timing_paths -from $port -path_delay min -corner $bus_hold(corner)] 0]
    expr {$path eq "" ? "" : [get_property $path slack]}
}

proc pin_slacks {spef} {
    global bus_hold
    from_pin
    set slacks {}
    foreach port [get_ports $bus_hold(ports)] {
        set slack [pin_slack $port]
        if {$slack ne ""} {
            dict set slacks [get_full_name $port] $slack
        }
    }
    as_constrained $spef
    return $slacks
}

proc cells {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Inputs below the target
# ----------------------------------------------------------------------------
read_wires $input.def $prefix.before.spef
set before [pin_slacks $prefix.before.spef]
set setup_before [worst_slack -max -corner SS]
set hold_before  [worst_slack -min -corner FF]

set low [dict filter $before script {port slack} { expr {$slack < $bus_hold(target)} }]
puts "inputs: [dict size $low] of [dict size $before] inputs below $bus_hold(target) ps from the $bus_hold(clock) pin"

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Each cell goes between the port and all its loads, so the chain drives the
# port buffer alone. The cell is chosen from the slack still missing.
set old_cells [cells]
set added {}
if {[dict size $low]} {
    global_route -start_incremental
    from_pin
    set index 0
    foreach port [dict keys $low] {
        set slack [dict get $low $port]
        set chain {}
        while {$slack < $bus_hold(target) && [llength $chain] < $bus_hold(chain)} {
            set missing [expr {$bus_hold(target) - $slack}]
            set cell [lindex $bus_hold(cells) end 1]
            foreach entry $bus_hold(cells) {
                lassign $entry above master
                if {$missing > $above} {
                    set cell $master
                    break
                }
            }
            set net [[$block findBTerm $port] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [get_pins [$iterm getName]]
                    lassign [$iterm getAvgXY] - x y
                }
            }
            # The port nets are held against repair once buffered, so the
            # hold is lifted for the insertion alone.
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            insert_buffer -buffer_cell $cell -load_pins $loads -location [list [microns $x] [microns $y]] \
                -buffer_name input_hold_${index}_ -net_name input_hold_net_${index}_
            $net setDoNotTouch $held
            incr index
            lappend chain $cell
            set slack [pin_slack [get_ports $port]]
        }
        lappend added [list $port [dict get $low $port] $slack $chain]
    }
    as_constrained $prefix.before.spef

    # Only the new cells move while they are made legal.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $detail(max_displacement)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The nets of the new cells, the port nets among them, are routed anew.
    set touched {}
    foreach inst [$block getInsts] {
        if {![dict exists $old_cells [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend touched [$net getName]
                }
            }
        }
    }
    set touched [lsort -unique $touched]
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    lassign [split $design(signal_layers) -] bottom top
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -output_drc           $prefix.drc.rpt \
        -verbose 1
    if {[file size $prefix.drc.rpt] > 0} {
        error "inputs: the router left violations, see $prefix.drc.rpt"
    }
    save_stage
    read_wires $prefix.def $prefix.after.spef
    set after [pin_slacks $prefix.after.spef]
} else {
    foreach extension {odb def} {
        file copy -force $input.$extension $prefix.$extension
        file mtime $prefix.$extension [clock seconds]
    }
    set after $before
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines [list \
    "inputs: hold at $bus_hold(corner) counted from the $bus_hold(clock) pin, target $bus_hold(target) ps" \
    [format "%-12s %10s %10s  %s" input before_ps after_ps cells]]
foreach port [lsort -dictionary [dict keys $before]] {
    set chain ""
    foreach entry $added {
        if {[lindex $entry 0] eq $port} {
            set chain [lindex $entry 3]
        }
    }
    lappend lines [format "%-12s %10.1f %10.1f  %s" $port [dict get $before $port] [dict get $after $port] $chain]
}
set worst [tcl::mathfunc::min {*}[dict values $after]]
lappend lines [format "worst input %.1f ps, %d cells added" $worst [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] input_hold_*]]]
lappend lines [format "SS setup %.1f -> %.1f ps, FF hold %.1f -> %.1f ps" $setup_before [worst_slack -max -corner SS] \
    $hold_before [worst_slack -min -corner FF]]
set channel [open $prefix.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$worst < $bus_hold(target)} {
    puts "inputs: [format %.1f $worst] ps is still below the target of $bus_hold(target) ps"
}
source flow/common/report.tcl
