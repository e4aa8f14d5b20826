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
# The floorplan holds the synthesized cells with their scan flops, and the
# outlines of macros and hardened blocks, at the target utilization, and the
# placed design stays under the placer's density.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]
        || ([string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER})} {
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
# Top floorplan
# ----------------------------------------------------------------------------
# The specification's thermal keep-out, tile column, SRAM sides and port
# bands of the top, with its figures written here.
if {$design(top) eq "gemm_core"} {
    set keepout_size   30.0
    set keepout_closed {M1 M2 M3 M4 M5}
    set keepout_open   {M6 M7}
    set channel_max    10.0
    set row_min        14.0

    proc overlaps {box x0 y0 x1 y1} {
        expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
    }
    proc covers {box x0 y0 x1 y1} {
        expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
    }
    proc microns {value} {
        format %.3f [expr {$value / $::unit}]
    }

    # Keep-out: a hard placement blockage, obstructions on M1 to M5, none on
    # M6 and M7, no rows, cells or supply wires below M6
    set ko [list [$die xMin] [expr {[$die yMax] - round($keepout_size * $unit)}] \
        [expr {[$die xMin] + round($keepout_size * $unit)}] [$die yMax]]
    set hard 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$ko]} {
            set hard 1
        }
    }
    if {!$hard} {
        fail "no hard placement blockage covers the keep-out at the northwest corner"
    }
    set closed {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {[covers $box {*}$ko]} {
            lappend closed $layer
        }
        if {$layer in $keepout_open && [overlaps $box {*}$ko]} {
            fail "the keep-out is obstructed on $layer"
        }
    }
    foreach layer $keepout_closed {
        if {$layer ni $closed} {
            fail "the keep-out is open for routing on $layer"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$ko]} {
            fail "row [$row getName] reaches into the keep-out"
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$ko]} {
            fail "[$inst getName] lies in the keep-out"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![overlaps $box {*}$ko]} {
                    continue
                }
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                foreach layer $layers {
                    if {$layer ni $keepout_open} {
                        fail "supply wire of [$net getName] on $layer in the keep-out"
                    }
                }
            }
        }
    }

    # Tile column on the east edge, u_tile0 at the south, every tile mirrored
    # about the x axis, channels of at most 10 um
    set column {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "gemm_tile"} {
            lappend column [list [$inst getName] [[$inst getBBox] yMin] $inst]
        }
    }
    if {[llength $column] != 8} {
        fail "[llength $column] tiles, not 8"
    }
    set below ""
    foreach entry [lsort -integer -index 1 $column] {
        lassign $entry name - inst
        set box [$inst getBBox]
        if {[$inst getOrient] ne "MX"} {
            fail "$name stands in [$inst getOrient], not MX"
        }
        if {[$core xMax] - [$box xMax] > $unit} {
            fail "$name ends [microns [expr {[$core xMax] - [$box xMax]}]] um short of the east edge"
        }
        if {$below eq ""} {
            set first_x [$box xMin]
            if {$name ne "u_tile0"} {
                fail "$name, not u_tile0, stands at the south of the column"
            }
        } else {
            lassign $below below_name below_box
            regexp {(\d+)$} $below_name -> index
            if {$name ne "u_tile[expr {$index + 1}]"} {
                fail "$name stands above $below_name"
            }
            if {[$box xMin] != $first_x} {
                fail "$name leaves the column's x"
            }
            set channel [expr {([$box yMin] - [$below_box yMax]) / $unit}]
            if {$channel < 0 || $channel > $channel_max} {
                fail [format "channel of %.3f um between %s and %s" $channel $below_name $name]
            }
        }
        set below [list $name $box]
    }

    # SRAMs: the side of each macro's pins, the facing pairs, and their place
    # against the keep-out, the west edge and the foot of the column
    set faces {
        u_acc_a0.u_macro east  u_acc_a1.u_macro east  u_acc_a2.u_macro east
        u_acc_b0.u_macro west  u_acc_b1.u_macro west  u_acc_b2.u_macro west
        u_act_buf0.u_macro east  u_act_buf1.u_macro east
        u_wgt_buf0.u_macro east  u_wgt_buf1.u_macro west
    }
    foreach {name side} $faces {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "SRAM $name is missing"
            continue
        }
        set box [$inst getBBox]
        set pin_box [[$inst findITerm clk] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set found [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
        if {$found ne $side} {
            fail "$name has its pins on the $found side, not $side"
        }
        set sram($name) $box
    }
    if {[array size sram] == 10 && [llength $column] == 8} {
        foreach index {0 1 2} {
            set a $sram(u_acc_a$index.u_macro)
            set b $sram(u_acc_b$index.u_macro)
            if {[$a xMax] >= [$b xMin] || [$a yMin] != [$b yMin]} {
                fail "u_acc_a$index and u_acc_b$index do not face each other"
            }
            if {[$a yMax] > [lindex $ko 1] || [$b yMax] > [lindex $ko 1]} {
                fail "accumulator SRAMs of row $index reach the keep-out's height"
            }
        }
        foreach name {u_acc_a0 u_acc_a1 u_acc_a2 u_act_buf0 u_act_buf1} {
            if {[$sram($name.u_macro) xMin] - [$core xMin] > $unit} {
                fail "$name does not stand on the west edge"
            }
        }
        set foot [[$block findInst u_tile0] getBBox]
        set wgt0 $sram(u_wgt_buf0.u_macro)
        set wgt1 $sram(u_wgt_buf1.u_macro)
        if {[$wgt0 xMax] >= [$wgt1 xMin] || [$wgt0 yMin] != [$wgt1 yMin]} {
            fail "u_wgt_buf0 and u_wgt_buf1 do not face each other"
        }
        foreach box [list $wgt0 $wgt1] {
            if {[$box yMax] > [$foot yMin] || [$box xMin] < [$foot xMin] || [$box xMax] > [$foot xMax]} {
                fail "the weight SRAMs do not stand below u_tile0"
            }
        }
    }

    # West ports in bands from north to south: results, then activations
    # with clk and rst_n, then weights, all below the keep-out
    set bands {
        result     {res_*}
        activation {act_* clk rst_n}
        weight     {wgt_*}
    }
    set above ""
    foreach {band patterns} $bands {
        set low  ""
        set high ""
        foreach name [array names pin] {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set y [lindex $pin($name) 3]
                    if {$low eq "" || $y < $low} {
                        set low $y
                    }
                    if {$high eq "" || $y > $high} {
                        set high $y
                    }
                    if {[lindex $pin($name) 0] eq "west" && $y > [lindex $ko 1]} {
                        fail "$name lies beside the keep-out"
                    }
                }
            }
        }
        if {$low eq ""} {
            fail "no $band ports"
            continue
        }
        if {$above ne "" && $high >= [lindex $above 1]} {
            fail "$band ports reach up among the [lindex $above 0] ports"
        }
        set above [list $band $low]
    }

    # Rows: none narrower than 14 um, every one with a tap
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
        }
    }
    set untapped 0
    set narrow 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $row_min * $unit} {
            incr narrow
        }
        set tapped 0
        if {[dict exists $taps [$box yMin]]} {
            foreach x [dict get $taps [$box yMin]] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    set tapped 1
                    break
                }
            }
        }
        if {!$tapped} {
            incr untapped
        }
    }
    if {$narrow} {
        fail "$narrow rows narrower than $row_min um"
    }
    if {$untapped} {
        fail "$untapped rows without a tap"
    }
    puts [format "top: %d tiles, %d SRAMs, %d rows" [llength $column] [array size sram] [llength [$block getRows]]]
}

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
