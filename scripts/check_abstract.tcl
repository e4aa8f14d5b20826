# ----------------------------------------------------------------------------
# check_abstract.tcl  Hand-off abstract and Liberty read back against the DEF
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=FILE SETTINGS=FILE RUN_DIR=FOLDER LEF=FILE LIBS="FILE .."
#        openroad -no_init -no_splash -exit scripts/check_abstract.tcl
source scripts/read_layout.tcl
set top    $design(top)
set failed 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failed
}

foreach file [concat $::env(LEF) $::env(LIBS)] {
    if {![file exists $file]} {
        error "check_abstract: no $file"
    }
}

# Boxes as "LAYER X0 Y0 X1 Y1" in database units from the die's lower left
proc box_text {box} {
    set x [$::die xMin]
    set y [$::die yMin]
    format "%s %d %d %d %d" [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
}

proc microns {dbu} {
    format %.3f [expr {$dbu / $::unit}]
}

# ----------------------------------------------------------------------------
# Abstract read beside the layout
# ----------------------------------------------------------------------------
set libs_before [[ord::get_db] getLibs]
read_lef $::env(LEF)
set master "NULL"
foreach lib [[ord::get_db] getLibs] {
    if {$lib in $libs_before} {
        continue
    }
    set found [$lib findMaster $top]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq "NULL"} {
    error "check_abstract: $::env(LEF) has no macro $top"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set width  [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "outline [microns [$master getWidth]] x [microns [$master getHeight]] um, DEF [microns $width] x [microns $height] um"
}
puts "abstract $top: outline [microns [$master getWidth]] x [microns [$master getHeight]] um, DEF [microns $width] x [microns $height] um"

# ----------------------------------------------------------------------------
# Pins against the DEF's ports
# ----------------------------------------------------------------------------
# Every port of the DEF must stand in the abstract with the same direction,
# use, layers and shapes, and the abstract must have no other pin.
set lef_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [format "%s %d %d %d %d" [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

set matched 0
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text $box]
        }
    }
    set shapes [lsort $shapes]
    if {![dict exists $lef_pins $name]} {
        fail "port $name of the DEF has no pin in the abstract"
        continue
    }
    lassign [dict get $lef_pins $name] direction use lef_shapes
    dict unset lef_pins $name
    if {$direction ne [$bterm getIoType] || $use ne [$bterm getSigType]} {
        fail "pin $name is $direction $use, DEF [$bterm getIoType] [$bterm getSigType]"
    } elseif {$lef_shapes ne $shapes} {
        fail "pin $name at {[join $lef_shapes {, }]}, DEF {[join $shapes {, }]}"
    } else {
        incr matched
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
    }
}
dict for {name entry} $lef_pins {
    fail "pin $name of the abstract is no port of the DEF"
}
puts "abstract $top: $matched of [llength [$block getBTerms]] ports match the DEF in direction, layer and shape"

# ----------------------------------------------------------------------------
# Sides and layers of the specification
# ----------------------------------------------------------------------------
# Each signal pin lies on the edge and layer that the first pattern of
# pins(sides) gives it.
proc pin_boxes {name} {
    set boxes {}
    foreach mpin [[$::master findMTerm $name] getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    return $boxes
}

set on_side 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule ""
    foreach entry $pins(sides) {
        if {[string match [lindex $entry 0] $name]} {
            set rule $entry
            break
        }
    }
    lassign $rule - side layer
    set good 1
    foreach box [pin_boxes $name] {
        set edge [dict get [dict create \
            west  [expr {[$box xMin] == 0}] \
            east  [expr {[$box xMax] == $width}] \
            south [expr {[$box yMin] == 0}] \
            north [expr {[$box yMax] == $height}]] $side]
        if {[[$box getTechLayer] getName] ne $layer || !$edge} {
            set good 0
        }
    }
    if {$good} {
        incr on_side
    } else {
        fail "pin $name is not on the $side edge on $layer"
    }
}
puts "abstract $top: $on_side signal pins on the edge and layer of pins(sides)"

# The tile's north and south buses of a column meet pin to pin in a stack.
if {[info exists pins(columns)]} {
    set pairs 0
    foreach entry $pins(columns) {
        lassign $entry north south
        foreach mterm [$master getMTerms] {
            if {![regexp "^$north\\\[(\\d+)\\\]\$" [$mterm getName] -> bit]} {
                continue
            }
            set partner [$master findMTerm "$south\[$bit\]"]
            if {$partner eq "NULL"} {
                fail "$north\[$bit\] has no $south\[$bit\]"
                continue
            }
            set upper [lindex [pin_boxes [$mterm getName]] 0]
            set lower [lindex [pin_boxes [$partner getName]] 0]
            if {[$upper xMin] != [$lower xMin] || [$upper xMax] != [$lower xMax]} {
                fail "$north\[$bit\] at x [microns [$upper xMin]] um, $south\[$bit\] at x [microns [$lower xMin]] um"
            } else {
                incr pairs
            }
        }
    }
    puts "abstract $top: $pairs north and south pins at matching offsets"
}

# Supply pins on the strap layer that carries them
set strap_layer [expr {[info exists grid(strap_layer)] ? $grid(strap_layer) : ""}]
foreach name $supplies {
    set layers [lsort -unique [lmap box [pin_boxes $name] {[$box getTechLayer] getName}]]
    if {$layers ne $strap_layer} {
        fail "supply pin $name on {$layers}, not on $strap_layer"
    }
    puts "abstract $top: supply pin $name, [llength [pin_boxes $name]] straps on [join $layers]"
}
if {[llength $supplies] != 2} {
    fail "[llength $supplies] supply pins, not VDD and VSS"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# The level's routing layers, from M1 to the top signal layer, are closed
# over the whole outline, and the layers above stay open to the level
# above.
regexp {^M(\d+)-M(\d+)$} $design(signal_layers) -> - highest
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}

proc covered {layer x0 y0 x1 y1} {
    if {![dict exists $::obstructions $layer]} {
        return 0
    }
    foreach box [dict get $::obstructions $layer] {
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            return 1
        }
    }
    return 0
}

set closed {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {![regexp {^M(\d+)$} $name -> level]} {
        continue
    }
    if {$level <= $highest} {
        if {[covered $name 0 0 $width $height]} {
            lappend closed $name
        } else {
            fail "$name is not closed over the outline"
        }
    } elseif {[dict exists $obstructions $name]} {
        fail "$name above the level's top signal layer is obstructed"
    }
}
puts "abstract $top: closed over the outline on [join $closed {, }]"

# The top's keep-out: the DEF blocks its layers there, and so must the
# abstract.
if {[info exists floorplan(keepout)]} {
    set size [expr {round($floorplan(keepout) * $unit)}]
    set x0 0
    set y0 [expr {$height - $size}]
    set x1 $size
    set y1 $height
    foreach layer $floorplan(keepout_layers) {
        set blocked 0
        foreach blockage [$block getObstructions] {
            set box [$blockage getBBox]
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
                && [box_text $box] eq "$layer $x0 $y0 $x1 $y1"} {
                set blocked 1
            }
        }
        if {!$blocked} {
            fail "the DEF has no blockage of the keep-out on $layer"
        }
        if {![covered $layer $x0 $y0 $x1 $y1]} {
            fail "the keep-out is not obstructed on $layer"
        }
    }
    puts "abstract $top: keep-out [microns $x1] x [microns [expr {$y1 - $y0}]] um at the northwest corner obstructed on [join $floorplan(keepout_layers) {, }]"
}

# ----------------------------------------------------------------------------
# Liberty ports against the abstract's pins
# ----------------------------------------------------------------------------
# Buses stand beside their bits in the cell, so a name is taken only where
# no other name is one of its bits.
set signals {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
foreach file $::env(LIBS) {
    read_liberty $file
    set library [file rootname [file tail $file]]
    set ports {}
    foreach port [get_lib_pins -quiet $library/$top/*] {
        dict set ports [get_name $port] [get_property $port direction]
    }
    if {![dict size $ports]} {
        fail "$file has no cell $top in library $library"
        continue
    }
    foreach name [dict keys $ports] {
        if {[llength [lsearch -all -glob [dict keys $ports] "$name\\\[*"]]} {
            dict unset ports $name
        }
    }
    set same 0
    dict for {name direction} $signals {
        if {![dict exists $ports $name]} {
            fail "$library has no port $name"
        } elseif {[dict get $ports $name] ne $direction} {
            fail "$library port $name is [dict get $ports $name], the abstract's $direction"
        } else {
            incr same
        }
        dict unset ports $name
    }
    foreach name [dict keys $ports] {
        fail "$library port $name has no pin in the abstract"
    }
    puts "abstract $top: $library has $same ports, as the abstract's signal pins"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failed} {
    error "check_abstract: $failed faults in the views of $top"
}
puts "check_abstract: $top views match the DEF"
