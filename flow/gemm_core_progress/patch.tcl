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
# Names
# ----------------------------------------------------------------------------
# The database keeps a bus-like name of a cell or net with its brackets
# escaped, as synthesis wrote it, so that the netlist and SPEF writers do
# not read it as a bus bit. A true bus bit (a port's net) has no escape.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [escaped $name]]
    }
    return $net
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Released state
# ----------------------------------------------------------------------------
remove_fillers

# Nets with wires on M6 or M7, held as released (hold.tcl)
source flow/gemm_core_progress/hold.tcl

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
    set inst [find_inst $name]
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
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped $name]]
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
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    foreach {pin net} $connections {
        connect $inst $pin $net
    }
    lappend added $inst
}

# Plain flops become the scan flop of the same drive and flavour, as in the
# released core. A flop with an asynchronous clear has no scan twin.
set registers {}
foreach entry $eco_registers {
    lassign $entry name master connections class
    if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
        set master SDF${edge}${drive}_ASAP7_75t_${flavour}
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    foreach {pin net} $connections {
        if {$pin ne "CLK"} {
            connect $inst $pin $net
        }
    }
    lappend added $inst
    lappend registers [list $inst [dict get $eco_clock_classes $class]]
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
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    connect [find_inst $name] $pin $net
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Legal placement of the new cells, every released cell locked, each new
# cell padded so that the new pins are not packed tighter than the
# released ones, and off the held nets' pin-layer shapes
proc place_new {cells} {
    global locked patch
    block_held_pins
    set_placement_padding -instances [get_cells [lmap inst $cells { $inst getName }]] \
        -left $patch(padding) -right $patch(padding)
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement $patch(max_displacement)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    clear_held_pins
    check_placement -verbose
}

# Registers that the settings seed start beside a released cell, or at a
# place given in um, and stay there. Every other new cell starts at the mean
# place of the placed cells it shares nets with, repeated so that cells
# joined only to new cells follow them. Legal placement then moves only the new cells, with every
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
            if {[llength $anchor] == 2 && [string is double -strict [lindex $anchor 0]]} {
                # A place in um
                lassign $anchor x y
                dict set placed [$inst getName] [list [dbu $x] [dbu $y]]
                dict set seeded [$inst getName] 1
                break
            }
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
        lappend locked $inst
    }
}
place_new $added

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

# The nearest released register of the clock class whose net on PIN has
# room for one more load and no wire on M6 or M7, else the nearest whose net
# has no wire there, else the nearest
proc nearest {inst siblings pin limit} {
    set candidates {}
    foreach name $siblings {
        set sibling [find_inst $name]
        if {$sibling ne "NULL" && [$sibling findITerm $pin] ne "NULL" && [[$sibling findITerm $pin] getNet] ne "NULL"} {
            lappend candidates [list [distance $inst $sibling] $sibling]
        }
    }
    set candidates [lsort -integer -index 0 $candidates]
    foreach tier {room free any} {
        foreach candidate $candidates {
            set sibling [lindex $candidate 1]
            set net [[$sibling findITerm $pin] getNet]
            if {$tier ne "any" && [upper_wire $net]} {
                continue
            }
            if {$tier eq "room" && [llength [$net getITerms]] >= $limit} {
                continue
            }
            return $sibling
        }
    }
    error "patch: no released register with $pin near [$inst getName] on its clock"
}

set clock_sinks {}
foreach entry $registers {
    lassign $entry inst siblings
    set best [nearest $inst $siblings CLK $patch(clock_fanout)]
    set clock [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    touch $clock
    lappend clock_sinks [list [$inst getName] [$clock getName] [$best getName]]
    if {[$inst findITerm SE] ne "NULL"} {
        set enable [[[nearest $inst $siblings SE $chains(enable_fanout)] findITerm SE] getNet]
        [$inst findITerm SE] connect $enable
        touch $enable
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/gemm_core_progress/stitch.tcl

# ----------------------------------------------------------------------------
# Repair of the new cells
# ----------------------------------------------------------------------------
# Slew and load on the new cells' nets are repaired on placement wires before
# routing, with every released cell and every other net held, so that the
# ECO stage after it finds little left to repair. A released pin that repair
# moves to another net marks both nets.
proc pin_nets {} {
    global released
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $released [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets "[$inst getName] [[$iterm getMTerm] getName]" [$net getName]
            }
        }
    }
    return $nets
}

set before_repair [pin_nets]
set new_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set new_nets [[$iterm getNet] getName] 1
        }
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst $added { $inst getName }]]
unset_dont_touch [get_nets [dict keys $new_nets]]
estimate_parasitics -placement
repair_design
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

set after_repair [pin_nets]
dict for {pin net} $before_repair {
    if {![dict exists $after_repair $pin] || [dict get $after_repair $pin] ne $net} {
        touch [$block findNet $net]
        if {[dict exists $after_repair $pin]} {
            touch [$block findNet [dict get $after_repair $pin]]
        }
    }
}
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && [lsearch -exact $added $inst] < 0} {
        lappend repaired $inst
    }
}
foreach inst [concat $added $repaired] {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

place_new [concat $added $repaired]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# The changed nets lose their old wires and get global routes on M2 to M5.
# Nets left with no pin go. A changed net with wires on M6 or M7 would lose
# them, so the stage stops on one.
foreach name [lsort [dict keys $touched]] {
    if {$name in $::upper_nets} {
        error "patch: changed net $name has wires on M6 or M7"
    }
}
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

# Each net with wires on M6 or M7 is held while the changed nets are routed
# (hold.tcl).
set held [hold_upper_nets]

set_routing_layers -signal $patch(signal_layers) -clock $patch(clock_layers)
global_route -end_incremental

# The router keeps to M2 to M5, so that no other net moves onto M6 or M7,
# and it may move released wires below M6 to make way. A call that leaves
# violations is followed by another, which goes on from its wires.
lassign [split $patch(signal_layers) -] bottom top
for {set call 0} {$call < $patch(route_calls)} {incr call} {
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -output_drc           $prefix.drc.rpt \
        -verbose 1
    if {[file size $prefix.drc.rpt] == 0} {
        break
    }
}
if {[file size $prefix.drc.rpt] > 0} {
    error "patch: the router left violations, see $prefix.drc.rpt"
}
release_upper_nets $held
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
    [format "%-24s %6d" "repair cells added" [llength $repaired]] \
    [format "%-24s %6d" "nets rerouted" [dict size $touched]] \
    [format "%-24s %6d" "nets held on M6 and M7" [llength $held]]]
foreach sink $clock_sinks {
    lappend lines "clock [lindex $sink 0] on [lindex $sink 1] beside [lindex $sink 2]"
}
foreach name [lsort [dict keys $touched]] {
    lappend lines "rerouted $name"
}

set channel [open $prefix.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 8] \n]

source flow/common/report.tcl
