# ----------------------------------------------------------------------------
# pins.tcl  Top ports on the west and south edges
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set die [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

# Nearest track of a layer, across its direction
proc on_track {layer position} {
    set tech  [[ord::get_db] getTech]
    set grid  [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set origin [microns $origin]
    set step   [microns $step]
    expr {$origin + $step * round(($position - $origin) / $step)}
}

# Port names of a list in which bus[high:low] stands for its bits
proc port_names {entries} {
    set names {}
    foreach entry $entries {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $entry
        }
    }
    return $names
}

# Spreads the ports evenly from one end of an edge stretch to the other
proc spread {entries layer edge from to} {
    set names [port_names $entries]
    set step [expr {($to - $from) / [llength $names]}]
    set slot 0.5
    foreach name $names {
        set position [on_track $layer [expr {$from + $slot * $step}]]
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary
        }
        set slot [expr {$slot + 1}]
    }
}

# Lowest and highest y of the macros that match a pattern
proc span {pattern} {
    set low  1e9
    set high -1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set low  [expr {min($low,  [microns [$box yMin]])}]
            set high [expr {max($high, [microns [$box yMax]])}]
        }
    }
    list $low $high
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# The result ports run beside the accumulator columns, from their top down.
# Below them, the activation and weight ports share the edge by their count.
lassign [span u_acc_*] acc_bottom acc_top
spread $pins(result) $pins(west_layer) west $acc_top $acc_bottom

set activation [llength [port_names $pins(activation)]]
set weight     [llength [port_names $pins(weight)]]
set split [expr {$acc_bottom * $weight / double($activation + $weight)}]
spread $pins(activation) $pins(west_layer) west $acc_bottom $split
spread $pins(weight)     $pins(west_layer) west $split 0

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
spread $pins(south) $pins(south_layer) south 0 $die_width

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}

save_stage
