# ----------------------------------------------------------------------------
# pins.tcl  Tile pins by PE column and west edge order
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_top     [microns [$die yMax]]
set die_height  [microns [$die dy]]
set core_left   [microns [$core xMin]]
set core_width  [microns [$core dx]]

# Nearest track of a layer, across its direction
proc on_track {layer position} {
    set tracks [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
        lassign [$tracks getGridPatternX 0] origin count step
    } else {
        lassign [$tracks getGridPatternY 0] origin count step
    }
    set origin [microns $origin]
    set step   [microns $step]
    expr {$origin + $step * round(($position - $origin) / $step)}
}

# Port names of a bus, lowest bit first
proc bus_bits {bus} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $bus} {
            lappend names [list $bit [$bterm getName]]
        }
    }
    lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }
}

# ----------------------------------------------------------------------------
# North and south pins over their PE column
# ----------------------------------------------------------------------------
# Each column's sums and weights sit at one x on both edges, in the middle of
# the column, so that stacked tiles meet pin to pin.
set track_pitch [microns [[$tech findLayer $pins(edge_layer)] getPitch]]
set spacing     [expr {$pins(pitch) * $track_pitch}]

lassign [lindex $pins(columns) 0] first_bus - first_bits
set columns      [expr {[llength [bus_bits $first_bus]] / $first_bits}]
set column_width [expr {$core_width / $columns}]

for {set column 0} {$column < $columns} {incr column} {
    set group {}
    foreach entry $pins(columns) {
        lassign $entry north south bits
        set north_bits [bus_bits $north]
        set south_bits [bus_bits $south]
        for {set bit 0} {$bit < $bits} {incr bit} {
            set index [expr {$column * $bits + $bit}]
            lappend group [lindex $north_bits $index] [lindex $south_bits $index]
        }
    }

    set count  [expr {[llength $group] / 2}]
    set middle [expr {$core_left + ($column + 0.5) * $column_width}]
    set start  [expr {$middle - ($count - 1) * $spacing / 2.0}]
    set slot 0
    foreach {north south} $group {
        set x [on_track $pins(edge_layer) [expr {$start + $slot * $spacing}]]
        place_pin -pin_name $north -layer $pins(edge_layer) -location [list $x $die_top] -force_to_die_boundary
        place_pin -pin_name $south -layer $pins(edge_layer) -location [list $x 0] -force_to_die_boundary
        incr slot
    }
}

# ----------------------------------------------------------------------------
# West pins
# ----------------------------------------------------------------------------
# The list runs from north to south. clk takes the middle of the edge, and
# the pins above and below it spread evenly over their half.
set upper {}
set lower {}
set side upper
foreach entry $pins(west_order) {
    if {$entry eq "clk"} {
        set side lower
        continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus high low]} {
        for {set bit $high} {$bit >= $low} {incr bit -1} {
            lappend $side "$bus\[$bit\]"
        }
    } else {
        lappend $side $entry
    }
}

set middle [expr {$die_height / 2.0}]
place_pin -pin_name clk -layer $pins(west_layer) -location [list 0 [on_track $pins(west_layer) $middle]] -force_to_die_boundary

set step [expr {$middle / ([llength $upper] + 1)}]
set slot 1
foreach name $upper {
    set y [on_track $pins(west_layer) [expr {$die_height - $slot * $step}]]
    place_pin -pin_name $name -layer $pins(west_layer) -location [list 0 $y] -force_to_die_boundary
    incr slot
}

set step [expr {$middle / ([llength $lower] + 1)}]
set slot 1
foreach name $lower {
    set y [on_track $pins(west_layer) [expr {$middle - $slot * $step}]]
    place_pin -pin_name $name -layer $pins(west_layer) -location [list 0 $y] -force_to_die_boundary
    incr slot
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] has no place"
    }
}

save_stage
