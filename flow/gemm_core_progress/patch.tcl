# ----------------------------------------------------------------------------
# patch.tcl  Netlist patch placed and routed on the released core
# ----------------------------------------------------------------------------

source flow/gemm_core_progress/corners.tcl
set_propagated_clock [all_clocks]
set db    [ord::get_db]
set block [ord::get_db_block]
set prefix $run_dir/$stage

# Edits from the patched RTL's netlist (cones.py)
source $run_dir/patch.tcl

# ----------------------------------------------------------------------------
# Released state
# ----------------------------------------------------------------------------
remove_fillers

set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Nets whose pins change lose their wires and are routed again.
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Removed cells
# ----------------------------------------------------------------------------
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# New cells and registers
# ----------------------------------------------------------------------------
# A constant input gets a tie cell of its own beside the cell.
set ties 0
proc eco_net {name} {
    global block ties
    if {$name in {1'b0 1'b1}} {
        set master [expr {$name eq "1'b0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
        set pin    [expr {$name eq "1'b0" ? "L" : "H"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$ties]
        set net [odb::dbNet_create $block eco_tie_net_$ties]
        [$tie findITerm $pin] connect $net
        incr ties
        return $net
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc connect {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: [$inst getName] has no pin $pin"
    }
    set net [eco_net $name]
    $iterm connect $net
    touch $net
}

set added {}
foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $connections {
        connect $inst $pin $net
    }
    lappend added $inst
}

# Plain flops become the scan flop of the same drive and flavour, as in the
# released core. A flop with an asynchronous clear has no scan twin.
set registers {}
foreach entry $eco_registers {
    lassign $entry name master connections siblings
    if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
        set master SDF${edge}${drive}_ASAP7_75t_${flavour}
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $connections {
        if {$pin ne "CLK"} {
            connect $inst $pin $net
        }
    }
    lappend added $inst
    lappend registers [list $inst $siblings]
}

# End points of the released cells that take a new cone
foreach entry $eco_reconnect {
    lassign $entry name pin net old
    if {$name eq ""} {
        set bterm [$block findBTerm $pin]
        touch [$bterm getNet]
        $bterm disconnect
        $bterm connect [eco_net $net]
        touch [$bterm getNet]
        continue
    }
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    connect [$block findInst $name] $pin $net
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Registers that the settings seed start beside a released cell and stay
# there. Every other new cell starts at the mean place of the placed cells
# it shares nets with, repeated so that cells joined only to new cells
# follow them. Legal placement then moves only the new cells, with every
# released cell locked.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        dict set placed [$inst getName] [centre $inst]
    }
}
# The database keeps the escapes of bus-like names, which the settings' names
# leave out.
proc plain {name} {
    string map {\\ ""} $name
}

set seeded {}
foreach inst $added {
    foreach {pattern anchor} $patch(seeds) {
        if {[string match $pattern [plain [$inst getName]]]} {
            set anchor_inst ""
            foreach name [dict keys $released] {
                if {[string match $anchor [plain $name]]} {
                    set anchor_inst $name
                    break
                }
            }
            if {$anchor_inst eq ""} {
                error "patch: no released cell $anchor to seed $pattern"
            }
            dict set placed [$inst getName] [dict get $placed $anchor_inst]
            dict set seeded [$inst getName] 1
            break
        }
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        if {[dict exists $seeded [$inst getName]]} {
            continue
        }
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name ne [$inst getName] && [dict exists $placed $name]} {
                    lassign [dict get $placed $name] other_x other_y
                    incr x $other_x
                    incr y $other_y
                    incr count
                }
            }
        }
        if {$count} {
            dict set placed [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "patch: [$inst getName] shares no net with a placed cell"
    }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $patch(max_displacement)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]
        && [lrange [dict get $released $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
        puts "patch: released cell $name moved"
        incr moved
    }
}
if {$moved} {
    error "patch: $moved released cells moved"
}

# ----------------------------------------------------------------------------
# Clock and scan enable of the new registers
# ----------------------------------------------------------------------------
# A new register takes the clock leaf and the scan enable of the nearest
# released register on its clock.
proc distance {one other} {
    lassign [centre $one] x y
    lassign [centre $other] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

proc nearest {inst siblings pin} {
    set block [ord::get_db_block]
    set best NULL
    set best_distance 0
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL" || [$sibling findITerm $pin] eq "NULL"} {
            continue
        }
        set gap [distance $inst $sibling]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $sibling
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "patch: no released register with $pin near [$inst getName] on its clock"
    }
    return $best
}

set clock_sinks {}
foreach entry $registers {
    lassign $entry inst siblings
    set best [nearest $inst $siblings CLK]
    set clock [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    touch $clock
    lappend clock_sinks [list [$inst getName] [$clock getName] [$best getName]]
    if {[$inst findITerm SE] ne "NULL"} {
        set enable [[[nearest $inst $siblings SE] findITerm SE] getNet]
        [$inst findITerm SE] connect $enable
        touch $enable
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/gemm_core_progress/stitch.tcl

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The changed nets are routed on M2 to M5, so that the released grid and the
# keep-out crossings on M6 and M7 stay as they are. Nets left with no pin go.
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set_routing_layers -signal $patch(signal_layers) -clock $patch(clock_layers)
global_route -end_incremental

lassign [split $design(signal_layers) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -output_drc           $prefix.drc.rpt \
    -verbose 1
if {[file size $prefix.drc.rpt] > 0} {
    error "patch: the router left violations, see $prefix.drc.rpt"
}
save_stage

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines [list "patch $stage of $design(top) on [file tail $::env(STAGE_INPUT)]" \
    [format "%-24s %6d" "cells removed" [llength $eco_removed]] \
    [format "%-24s %6d" "cells added" [llength $added]] \
    [format "%-24s %6d" "tie cells added" $ties] \
    [format "%-24s %6d" "registers added" [llength $registers]] \
    [format "%-24s %6d" "end points reconnected" [llength $eco_reconnect]] \
    [format "%-24s %6d" "nets rerouted" [dict size $touched]]]
foreach sink $clock_sinks {
    lappend lines "clock [lindex $sink 0] on [lindex $sink 1] beside [lindex $sink 2]"
}
foreach name [lsort [dict keys $touched]] {
    lappend lines "rerouted $name"
}
set channel [open $prefix.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 6] \n]

source flow/common/report.tcl
