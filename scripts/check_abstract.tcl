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
# The kit's technology LEF has no OVERLAP layer, and OpenROAD drops a
# footprint on a layer that it lacks, so the check adds the layer first.
set tech [[ord::get_db] getTech]
if {[$tech findLayer OVERLAP] eq "NULL"} {
    odb::dbTechLayer_create $tech OVERLAP OVERLAP
}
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
# above. A level with a keep-out leaves it open on the keep-out layers.
regexp {^M(\d+)-M(\d+)$} $design(signal_layers) -> - highest
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}

# A rectangle is covered where, in every strip between the boxes' x edges,
# the boxes that span the strip join up from its bottom to its top.
proc covered_by {boxes x0 y0 x1 y1} {
    set edges [list $x0 $x1]
    foreach box $boxes {
        foreach x [list [$box xMin] [$box xMax]] {
            if {$x > $x0 && $x < $x1} {
                lappend edges $x
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set left  [lindex $edges $index]
        set right [lindex $edges $index+1]
        set spans {}
        foreach box $boxes {
            if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend spans [list [$box yMin] [$box yMax]]
            }
        }
        set reach $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $reach} {
                break
            }
            set reach [expr {max($reach, $high)}]
        }
        if {$reach < $y1} {
            return 0
        }
    }
    return 1
}

proc covered {layer x0 y0 x1 y1} {
    if {![dict exists $::obstructions $layer]} {
        return 0
    }
    covered_by [dict get $::obstructions $layer] $x0 $y0 $x1 $y1
}

# Boxes that share more than an edge with the rectangle
proc meets {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# The keep-out at the northwest corner, and the outline less it as two
# rectangles
set keepout_layers {}
if {[info exists floorplan(keepout)]} {
    set keepout_layers $floorplan(keepout_layers)
    set size  [expr {round($floorplan(keepout) * $unit)}]
    set notch [list 0 [expr {$height - $size}] $size $height]
    set rest  [list [list 0 0 $width [expr {$height - $size}]] [list $size [expr {$height - $size}] $width $height]]
}

set closed {}
set notched {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {![regexp {^M(\d+)$} $name -> level]} {
        continue
    }
    if {$level <= $highest && $name in $keepout_layers} {
        set whole 1
        foreach part $rest {
            if {![covered $name {*}$part]} {
                set whole 0
            }
        }
        if {$whole} {
            lappend notched $name
        } else {
            fail "$name is not closed over the outline less the keep-out"
        }
    } elseif {$level <= $highest} {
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
if {[llength $notched]} {
    puts "abstract $top: closed over the outline less the keep-out on [join $notched {, }]"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The DEF blocks the keep-out layers there. The abstract must leave every
# layer below the first routing layer above them free of obstructions and
# pins in the keep-out, so that the chip can place and wire into it, close
# it on the layers from that one to the top signal layer, which the level
# crosses it on, and give a footprint (OVERLAP) of the outline less it.
if {[info exists floorplan(keepout)]} {
    lassign $notch x0 y0 x1 y1
    foreach layer $keepout_layers {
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
    }

    set highest_open [tcl::mathfunc::max {*}[lmap layer $keepout_layers {string range $layer 1 end}]]
    set first_crossing [$tech findLayer M[expr {$highest_open + 1}]]
    set limit [$first_crossing getNumber]
    set below {}
    foreach layer [$tech getLayers] {
        if {[$layer getNumber] < $limit && [$layer getType] ne "OVERLAP"} {
            lappend below [$layer getName]
        }
    }

    set inside 0
    dict for {name boxes} $obstructions {
        if {$name ni $below} {
            continue
        }
        foreach box $boxes {
            if {[meets $box {*}$notch]} {
                fail "obstruction [box_text $box] of the abstract in the keep-out"
                incr inside
            }
        }
    }
    set pin_shapes 0
    foreach mterm [$master getMTerms] {
        foreach box [pin_boxes [$mterm getName]] {
            if {[[$box getTechLayer] getName] in $below && [meets $box {*}$notch]} {
                fail "pin [$mterm getName] at [box_text $box] in the keep-out"
                incr pin_shapes
            }
        }
    }
    puts "abstract $top: keep-out [microns $x1] x [microns [expr {$y1 - $y0}]] um at the northwest corner open on\
        [lindex $below 0] to [lindex $below end]: $inside obstructions and $pin_shapes pin shapes there (at most 0)"

    set crossing {}
    for {set level [expr {$highest_open + 1}]} {$level <= $highest} {incr level} {
        if {[covered M$level {*}$notch]} {
            lappend crossing M$level
        } else {
            fail "the keep-out is not closed on M$level"
        }
    }
    puts "abstract $top: keep-out closed on [join $crossing {, }]"

    set footprint {}
    foreach name [dict keys $obstructions] {
        if {[[$tech findLayer $name] getType] eq "OVERLAP"} {
            lappend footprint {*}[dict get $obstructions $name]
        }
    }
    set whole [expr {[llength $footprint] > 0}]
    foreach part $rest {
        if {![covered_by $footprint {*}$part]} {
            set whole 0
        }
    }
    set into 0
    foreach box $footprint {
        if {[meets $box {*}$notch]} {
            incr into
        }
    }
    if {!$whole || $into} {
        fail "the footprint of [llength $footprint] OVERLAP boxes is not the outline less the keep-out"
    } else {
        puts "abstract $top: footprint of [llength $footprint] OVERLAP boxes, the outline less the keep-out"
    }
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
