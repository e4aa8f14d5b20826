# ----------------------------------------------------------------------------
# hold.tcl  M6 and M7 held as released while an ECO stage routes
# ----------------------------------------------------------------------------
# Every net with wires on M6 or M7 keeps its wires as released. The router
# takes such a net up if it may route it, so each is held as a special net,
# its shapes copied as special wires and its own wire detached, while the
# changed nets are routed on M2 to M5, and takes its wire back after. New
# and resized cells must keep off the held nets' shapes on the pin layers
# (patch(pin_layers)), where the router cannot move them to reach a pin:
# those shapes are placement blockages while cells are legalized.
#
# Sourced at the start of a stage: the nets with wires on M6 or M7, and the
# master and place of every cell, are taken from the stage's input.

proc upper_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in {M6 M7}} {
                return 1
            }
        }
    }
    return 0
}

# Boxes of a wire's shapes, each with its layer (a via's bottom layer)
proc wire_boxes {wire} {
    set boxes {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $boxes
}

set ::upper_nets {}
set ::start_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [upper_wire $net]} {
        lappend ::upper_nets [$net getName]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set ::pin_blockages {}
proc block_held_pins {} {
    global patch
    set block [ord::get_db_block]
    foreach name $::upper_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        foreach box [wire_boxes [$net getWire]] {
            lassign $box layer xmin ymin xmax ymax
            if {$layer in $patch(pin_layers)} {
                lappend ::pin_blockages [odb::dbBlockage_create $block $xmin $ymin $xmax $ymax]
            }
        }
    }
}

proc clear_held_pins {} {
    foreach blockage $::pin_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set ::pin_blockages {}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Cells added, resized or moved since the stage began
proc changed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]
            || [dict get $::start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Holds every net with wires on M6 or M7. The stage stops on such a net
# that lost its wire, and on a held shape on the pin layers over a changed
# cell.
proc hold_upper_nets {} {
    global patch
    set block [ord::get_db_block]
    set bin [expr {5 * [$block getDbUnitsPerMicron]}]
    set occupied {}
    foreach inst [changed_cells] {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict lappend occupied "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
            }
        }
    }

    set held {}
    foreach name $::upper_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "hold: net $name lost its wires on M6 or M7"
        }
        set wire [$net getWire]
        foreach box [wire_boxes $wire] {
            lassign $box layer xmin ymin xmax ymax
            if {$layer ni $patch(pin_layers)} {
                continue
            }
            for {set x [expr {$xmin / $bin}]} {$x <= $xmax / $bin} {incr x} {
                for {set y [expr {$ymin / $bin}]} {$y <= $ymax / $bin} {incr y} {
                    if {![dict exists $occupied "$x $y"]} {
                        continue
                    }
                    foreach cell [dict get $occupied "$x $y"] {
                        lassign $cell left bottom right top inst
                        if {$xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} {
                            error "hold: held net $name lies on $layer over $inst"
                        }
                    }
                }
            }
        }

        set boxes {}
        set itr [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                foreach part [$via getBoxes] {
                    lappend boxes [list [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                }
            } else {
                lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach box $boxes {
            odb::dbSBox_create $swire {*}$box STRIPE
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    puts "hold: [llength $held] nets with wires on M6 or M7 held"
    return $held
}

proc release_upper_nets {held} {
    foreach entry $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}
