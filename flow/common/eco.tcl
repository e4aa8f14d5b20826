# ----------------------------------------------------------------------------
# eco.tcl  Timing repair of the routed layout on extracted wires
# ----------------------------------------------------------------------------

# Port delays count from the clock arrival of the built tree. A level with
# macros reads their views by corner in a corners script of its own, or in
# that of the level it is a grade of (design(base_level)).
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
set block [ord::get_db_block]
set input [file rootname $::env(STAGE_INPUT)]
set prefix $run_dir/$stage

source flow/common/wires.tcl

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Sign-off holds the slew and load limits on nets that the constraints hold
# constant too, where the layout tool's counts and repair pass them over. A
# level may name such inputs with their value in this mode
# (eco(free_inputs)), which are freed while limits are counted and repaired.
proc free_inputs {free} {
    global eco
    if {![info exists eco(free_inputs)]} {
        return
    }
    foreach {port value} $eco(free_inputs) {
        if {$free} {
            unset_case_analysis [get_ports $port]
        } else {
            set_case_analysis $value [get_ports $port]
        }
    }
}

# Slack at each corner, the ends under the margins and the limit violations
proc figures {} {
    global corners eco
    set values {}
    foreach corner $corners(timing) {
        dict set values "$corner setup WNS ps" [worst_slack -max -corner $corner]
        dict set values "$corner setup TNS ps" [total_negative_slack -max -corner $corner]
        dict set values "$corner hold WNS ps"  [worst_slack -min -corner $corner]
        dict set values "$corner hold TNS ps"  [total_negative_slack -min -corner $corner]
    }
    set setup 0
    set hold  0
    foreach pin [sta::endpoints] {
        if {[get_property $pin slack_max] < $eco(setup_margin)} {
            incr setup
        }
        if {[get_property $pin slack_min] < $eco(hold_margin)} {
            incr hold
        }
    }
    dict set values "ends under setup margin" $setup
    dict set values "ends under hold margin"  $hold
    free_inputs 1
    dict set values "slew violations"         [sta::max_slew_violation_count]
    dict set values "capacitance violations"  [sta::max_capacitance_violation_count]
    dict set values "fanout violations"       [sta::max_fanout_violation_count]
    free_inputs 0
    return $values
}

# Figures under the margins or over the limits
proc misses {values} {
    global corners eco
    set misses {}
    foreach corner $corners(timing) {
        if {[dict get $values "$corner setup WNS ps"] < $eco(setup_margin)} {
            lappend misses "$corner setup"
        }
        if {[dict get $values "$corner hold WNS ps"] < $eco(hold_margin)} {
            lappend misses "$corner hold"
        }
    }
    foreach limit {slew capacitance fanout} {
        if {[dict get $values "$limit violations"] > 0} {
            lappend misses $limit
        }
    }
    return $misses
}

# Master, place and connections of every cell
proc cells {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        set terms {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend terms [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] $terms]
    }
    return $cells
}

# Masters of the same size whose pins have the same boxes, such as the
# flavours of one cell
proc same_footprint {old new} {
    set old [[ord::get_db] findMaster $old]
    set new [[ord::get_db] findMaster $new]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
        || [llength [$old getMTerms]] != [llength [$new getMTerms]]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set twin [$new findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return 0
        }
        set box   [$mterm getBBox]
        set other [$twin getBBox]
        if {[$box xMin] != [$other xMin] || [$box yMin] != [$other yMin]
            || [$box xMax] != [$other xMax] || [$box yMax] != [$other yMax]} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Violations on the routed wires
# ----------------------------------------------------------------------------
read_wires $input.def $prefix.before.spef
set before [figures]
set found [misses $before]

set changes {added {} removed {} resized {} moved {} rewired {}}
set rerouted {}

if {[llength $found] == 0} {
    puts "eco: no violation, [file tail $input].odb is copied through unchanged"
    # A copy keeps its source's date, so it is dated anew, or make would
    # find it older than this stage's key and run the stage again.
    foreach extension {odb def} {
        file copy -force $input.$extension $prefix.$extension
        file mtime $prefix.$extension [clock seconds]
    }
    set after $before
} else {
    puts "eco: repairing [join $found {, }]"

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------
    # Options that the layout tool alone takes come from its hook.
    set ::eco_hold_options {}
    hook eco

    set old_cells [cells]
    global_route -start_incremental
    if {[lsearch -regexp $found {slew|capacitance|fanout}] >= 0} {
        free_inputs 1
        repair_design
        free_inputs 0
    }
    if {[lsearch -glob $found {* setup}] >= 0} {
        repair_timing -setup -setup_margin $eco(setup_margin)
    }
    if {[lsearch -glob $found {* hold}] >= 0} {
        if {[llength $eco(hold_cells)]} {
            unset_dont_use $eco(hold_cells)
        }
        repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(hold_buffers) \
            {*}$::eco_hold_options
        if {[llength $eco(hold_cells)]} {
            set_dont_use $eco(hold_cells)
        }
    }

    # Cells that repair left as they were are locked, so that legal
    # placement moves only the new and resized ones.
    set new_cells [cells]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [dict get $new_cells $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $detail(max_displacement)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # ------------------------------------------------------------------------
    # Nets of the changed cells
    # ------------------------------------------------------------------------
    # The nets of a cell that was added, removed, moved or resized to another
    # footprint lose their wires and are routed anew. A cell that stays in
    # its place with the same pins (another flavour, or pins joined to other
    # nets) keeps the wires of the pins whose net is unchanged, so that its
    # clock net keeps its route.
    set new_cells [cells]
    set touched {}
    dict for {name old} $old_cells {
        if {![dict exists $new_cells $name]} {
            dict lappend changes removed "$name [lindex $old 0]"
            lappend touched {*}[dict values [lindex $old 3]]
        }
    }
    dict for {name new} $new_cells {
        if {![dict exists $old_cells $name]} {
            dict lappend changes added "$name [lindex $new 0]"
            lappend touched {*}[dict values [lindex $new 3]]
            continue
        }
        set old [dict get $old_cells $name]
        if {$old eq $new} {
            continue
        }
        set kept [expr {[lrange $old 1 2] eq [lrange $new 1 2]}]
        if {[lindex $old 0] ne [lindex $new 0]} {
            dict lappend changes resized "$name [lindex $old 0] -> [lindex $new 0]"
            set kept [expr {$kept && [same_footprint [lindex $old 0] [lindex $new 0]]}]
        } elseif {!$kept} {
            dict lappend changes moved "$name [lindex $old 0]"
        } else {
            dict lappend changes rewired "$name [lindex $old 0]"
        }
        if {!$kept} {
            lappend touched {*}[dict values [lindex $old 3]] {*}[dict values [lindex $new 3]]
            continue
        }
        foreach {one other} [list [lindex $old 3] [lindex $new 3] [lindex $new 3] [lindex $old 3]] {
            dict for {pin net} $one {
                if {![dict exists $other $pin] || [dict get $other $pin] ne $net} {
                    lappend touched $net
                }
            }
        }
    }
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
    global_route -end_incremental

    # ------------------------------------------------------------------------
    # Routing of the changed nets
    # ------------------------------------------------------------------------
    lassign [split $design(signal_layers) -] bottom top
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -output_drc           $prefix.drc.rpt \
        -verbose 1

    # The router's report is empty when no violation is left.
    if {[file size $prefix.drc.rpt] > 0} {
        error "eco: the router left violations, see $prefix.drc.rpt"
    }
    save_stage

    read_wires $prefix.def $prefix.after.spef
    set after [figures]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc value {number} {
    expr {[string is integer $number] ? $number : [format %.1f $number]}
}

set lines [list \
    "eco $stage of $design(top) on [file tail $input].odb, mode $::env(SIGNOFF_MODE)" \
    [format "margins: setup %.1f ps, hold %.1f ps" $eco(setup_margin) $eco(hold_margin)] \
    "wires: extracted from each DEF by scripts/write_spef.tcl, read for [join $corners(timing) {, }]" \
    "timing: on the Liberty tables alone, as at sign-off" \
    "" \
    [format "%-24s %10s %10s" figure before after]]
dict for {name number} $before {
    lappend lines [format "%-24s %10s %10s" $name [value $number] [value [dict get $after $name]]]
}
lappend lines ""
foreach kind {added removed resized moved rewired} {
    lappend lines [format "cells %-12s %6d" $kind [llength [dict get $changes $kind]]]
}
lappend lines [format "nets %-13s %6d" rerouted [llength $rerouted]]
foreach kind {added removed resized moved rewired} {
    foreach change [dict get $changes $kind] {
        lappend lines "$kind $change"
    }
}
foreach name $rerouted {
    lappend lines "rerouted $name"
}

set left [misses $after]
if {[llength $found] == 0} {
    lappend lines "" "eco: no violation, $stage.odb is a copy of [file tail $input].odb"
} elseif {[llength $left]} {
    lappend lines "" "eco: repaired, still missing: [join $left {, }]"
} else {
    lappend lines "" "eco: repaired, no violation left"
}
set channel [open $prefix.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

source flow/common/report.tcl
