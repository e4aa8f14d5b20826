# ----------------------------------------------------------------------------
# recover.tcl  Leakage recovery by threshold swaps on the routed layout
# ----------------------------------------------------------------------------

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
read_wires $input.def $prefix.spef

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Worst setup and hold slack through a cell, and through the cells that
# drive it, whose load the swap changes
proc cell_slacks {inst} {
    set setup 1e9
    set hold  1e9
    set drivers {}
    foreach pin [get_pins -of_objects $inst] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold  [expr {min($hold, [get_property $pin slack_min])}]
        if {[get_property $pin direction] eq "input"} {
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
                lappend drivers $driver
            }
        }
    }
    foreach pin $drivers {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold  [expr {min($hold, [get_property $pin slack_min])}]
    }
    list $setup $hold
}

# Flavour counts and leakage
proc mix {} {
    global block
    set counts {SL 0 L 0 R 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# Leakage of the level's own cells, without its macros'
proc leakage {corner} {
    sta::redirect_string_begin
    report_power -corner $corner
    set text [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]
        || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
        error "recover: no leakage in the power report"
    }
    expr {($total - $macro) * 1e3}
}

# Setup slack at SS of every register and output end, in 20 ps bins
proc histogram {file} {
    set bins {}
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack > 1e6} {
            continue
        }
        dict incr bins [expr {int(floor($slack / 20.0)) * 20}]
    }
    set out [open $file w]
    puts $out [format "%8s %8s" from_ps ends]
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $out [format "%8d %8d" $bin [dict get $bins $bin]]
    }
    close $out
}

proc summary {label} {
    global corners
    set counts [mix]
    set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
    set line [format "recover: %-7s setup %6.1f ps  hold %6.1f ps  SLVT %5.2f%%  LVT %5.2f%%  leakage SS %.4f mW" \
        $label [worst_slack -max] [worst_slack -min] \
        [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
        [leakage SS]]
    puts $line
    return $line
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# SLVT and LVT logic cells off the clock network, not marked dont_touch
# (the spares and their ties), in order of falling slack. Fill keeps its
# flavour.
set lines [list [summary before]]
histogram $prefix.before.histogram

set candidates {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst isDoNotTouch] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]] && [get_property $pin direction] eq "output"} {
            set clocked 1
        }
    }
    if {$clocked} {
        continue
    }
    lappend candidates [list [$inst getName] $base $flavour [lindex [cell_slacks $cell] 0]]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "recover: [llength $candidates] candidates"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# A swap stands where the slack through the cell and its drivers stays at
# the margin or above at SS, and hold at FF at its margin or at what it was.
# Otherwise the cell goes back, after LVT is tried for an SLVT cell.
set swapped {SL,R 0 SL,L 0 L,R 0}
set kept 0
set changed {}
foreach candidate $candidates {
    lassign $candidate name base flavour
    set cell [get_cells $name]
    lassign [cell_slacks $cell] setup hold
    if {$setup < $recover(setup_margin)} {
        incr kept
        continue
    }
    set original ${base}_ASAP7_75t_$flavour
    set done 0
    foreach target [expr {$flavour eq "SL" ? {R L} : {R}}] {
        replace_cell $cell ${base}_ASAP7_75t_$target
        lassign [cell_slacks $cell] new_setup new_hold
        if {$new_setup >= $recover(setup_margin) && $new_hold >= min($recover(hold_margin), $hold)} {
            dict incr swapped $flavour,$target
            dict set changed $name [list $original ${base}_ASAP7_75t_$target]
            set done 1
            break
        }
        replace_cell $cell $original
    }
    if {!$done} {
        incr kept
    }
}
puts "recover: [dict get $swapped SL,R] SLVT to RVT, [dict get $swapped SL,L] SLVT to LVT,\
    [dict get $swapped L,R] LVT to RVT, $kept kept"

# Every swapped cell is timed again once all swaps stand. A swap whose
# cell has fallen below the margin through later swaps beside it goes back,
# until none is left there.
for {set round 1} {$round <= 10} {incr round} {
    set reverted 0
    foreach name [dict keys $changed] {
        lassign [dict get $changed $name] from to
        if {[lindex [cell_slacks [get_cells $name]] 0] < $recover(setup_margin)} {
            replace_cell [get_cells $name] $from
            dict unset changed $name
            regexp {_ASAP7_75t_([A-Z]+)$} $from -> old_flavour
            regexp {_ASAP7_75t_([A-Z]+)$} $to -> new_flavour
            dict incr swapped $old_flavour,$new_flavour -1
            incr kept
            incr reverted
        }
    }
    puts "recover: round $round, $reverted swaps taken back"
    if {!$reverted} {
        break
    }
}

set below 0
set swaps [open $prefix.swaps w]
puts $swaps [format "%-60s %-26s %-26s %8s" instance from to slack_ps]
foreach name [lsort -dictionary [dict keys $changed]] {
    lassign [dict get $changed $name] from to
    set setup [lindex [cell_slacks [get_cells $name]] 0]
    puts $swaps [format "%-60s %-26s %-26s %8.1f" $name $from $to $setup]
    if {$setup < $recover(setup_margin)} {
        incr below
    }
}
close $swaps
puts "recover: $below swapped cells below the margin of $recover(setup_margin) ps"
if {$below} {
    error "recover: $below swapped cells lie on paths below the margin"
}

# ----------------------------------------------------------------------------
# Limits and figures
# ----------------------------------------------------------------------------
lappend lines [summary after]
histogram $prefix.after.histogram
foreach corner $corners(timing) {
    puts [format "%-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts "recover: slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"

set out [open $prefix.recover.rpt w]
puts $out [join $lines \n]
puts $out "margin: $recover(setup_margin) ps, swapped cells below it: $below"
puts $out "swaps: SLVT to RVT [dict get $swapped SL,R], SLVT to LVT [dict get $swapped SL,L],\
    LVT to RVT [dict get $swapped L,R], kept $kept of [llength $candidates]"
close $out

save_stage
source flow/common/report.tcl
