# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan targets held on a level's DEF
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=FILE CHECK_KIND=floorplan|placed SETTINGS=FILE LIMITS=FILE
#        RUN_DIR=FOLDER openroad -exit scripts/check_floorplan.tcl
source $::env(SETTINGS)
source flow/common/platform.tcl
set kind $::env(CHECK_KIND)

read_lef $platform(tech_lef)
foreach lef [platform_lefs $design(flavours)] {
    read_lef $lef
}
if {[info exists design(macro_lefs)]} {
    foreach lef $design(macro_lefs) {
        if {[file pathtype $lef] eq "relative" && ![file exists $lef]} {
            set lef [file join $::env(RUN_DIR) $lef]
        }
        read_lef $lef
    }
}
read_def $::env(CHECK_DEF)

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set unit     [expr {double([$block getDbUnitsPerMicron])}]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------
# The floorplan holds the synthesized cells with their scan flops at the
# target utilization, and the placed design stays under the placer's
# density.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    }
}
set core_width  [expr {[$core dx] / $unit}]
set core_height [expr {[$core dy] / $unit}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "utilization %.2f%%, core %.3f x %.3f um, die %.3f x %.3f um" $utilization \
    $core_width $core_height [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]]

if {$kind eq "floorplan"} {
    if {abs($utilization - $floorplan(utilization)) > 0.5} {
        fail [format "utilization %.2f%% is not the target %s%%" $utilization $floorplan(utilization)]
    }
} elseif {$utilization > 100.0 * $global(density)} {
    fail [format "utilization %.2f%% exceeds the placement density %s" $utilization $global(density)]
}

set aspect [expr {$core_height / $core_width}]
if {abs($aspect / $floorplan(aspect) - 1.0) > 0.05} {
    fail [format "core height over width is %.3f, not %s" $aspect $floorplan(aspect)]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The specification's top layer comes from the locked limits.
set limits [open $::env(LIMITS)]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

foreach range [list $design(signal_layers) $design(clock_layers)] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > $top_level} {
        fail "routing layers $range reach above $top_layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "supply wire of [$net getName] on [$layer getName]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pin's edge and layer, found from its shape
set left   [$die xMin]
set right  [$die xMax]
set bottom [$die yMin]
set top    [$die yMax]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] == $top} {
                set edge north
            } elseif {[$box yMin] == $bottom} {
                set edge south
            } elseif {[$box xMin] == $left} {
                set edge west
            } elseif {[$box xMax] == $right} {
                set edge east
            } else {
                set edge inside
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set pin($name) [list $edge $layer $x $y]
        }
    }
}

# Supply pins are the straps
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            set layer [lindex $pin([$bterm getName]) 1]
            if {$layer ne $grid(strap_layer)} {
                fail "supply pin [$bterm getName] on $layer, not $grid(strap_layer)"
            }
        }
    }
}

# Every signal port on the edge and layer of the first rule that fits it
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists pin($name)]} {
        fail "$name has no pin"
        continue
    }
    lassign $pin($name) edge layer
    foreach rule $pins(sides) {
        lassign $rule pattern side side_layer
        if {[string match $pattern $name]} {
            if {$edge ne $side || $layer ne $side_layer} {
                fail "$name on $edge $layer, not $side $side_layer"
            }
            break
        }
    }
}

# Ports at mid-height of the west or east edge, or mid-width of the others
foreach name $pins(middle) {
    lassign $pin($name) edge layer x y
    if {$edge in {west east}} {
        set off [expr {$y - ($bottom + $top) / 2.0}]
    } else {
        set off [expr {$x - ($left + $right) / 2.0}]
    }
    if {abs($off) > 0.5 * $unit} {
        fail [format "%s lies %.3f um off the middle of its edge" $name [expr {$off / $unit}]]
    }
}

# Column buses over their PE column, at one x on north and south
if {[info exists pins(columns)]} {
    lassign [lindex $pins(columns) 0] first_bus - first_bits
    set columns      [llength [array names pin $first_bus\\\[*]]
    set columns      [expr {$columns / $first_bits}]
    set column_width [expr {double([$core dx]) / $columns}]
    foreach entry $pins(columns) {
        lassign $entry north south bits
        for {set index 0} {$index < $columns * $bits} {incr index} {
            set north_name "$north\[$index\]"
            set south_name "$south\[$index\]"
            if {![info exists pin($north_name)] || ![info exists pin($south_name)]} {
                fail "column pins $north_name or $south_name missing"
                continue
            }
            set north_x [lindex $pin($north_name) 2]
            if {$north_x != [lindex $pin($south_name) 2]} {
                fail "$north_name and $south_name lie at different x"
            }
            set column_left [expr {[$core xMin] + ($index / $bits) * $column_width}]
            if {$north_x < $column_left || $north_x > $column_left + $column_width} {
                fail "$north_name lies outside PE column [expr {$index / $bits}]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        if {![info exists design(macro_orient)]} {
            fail "macro [$inst getName]: the settings give no design(macro_orient)"
        } elseif {[$inst getOrient] ni $design(macro_orient)} {
            fail "macro [$inst getName] stands in [$inst getOrient]"
        }
    }
}
puts "macros $macros, pins [array size pin]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "check_floorplan: [llength $failures] failures on $::env(CHECK_DEF)"
}
puts "check_floorplan: $kind targets hold on $::env(CHECK_DEF)"
