# ----------------------------------------------------------------------------
# spares.tcl  Spare clusters on a grid after global placement
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/spare_map.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Rows and what stands in them
# ----------------------------------------------------------------------------
# Row pieces by their y, each as {x0 x1 orient}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Fixed cells, macros and hard blockages
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free spans {x0 x1 piece_x0 orient} of the row pieces at y, in dbu
proc free_spans {y} {
    global rows obstacles row_height
    set spans {}
    foreach piece [dict get $rows $y] {
        lassign $piece x0 x1 orient
        set taken {}
        foreach box $obstacles {
            lassign $box bx0 by0 bx1 by1
            if {$by1 > $y && $by0 < $y + $row_height && $bx1 > $x0 && $bx0 < $x1} {
                lappend taken [list $bx0 $bx1]
            }
        }
        set start $x0
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span bx0 bx1
            if {$bx0 > $start} {
                lappend spans [list $start $bx0 $x0 $orient]
            }
            set start [expr {max($start, $bx1)}]
        }
        if {$start < $x1} {
            lappend spans [list $start $x1 $x0 $orient]
        }
    }
    return $spans
}

# Left edge and orient, on the site grid, of a span of width in the row at
# y whose center lies nearest x, or "" where the row has no room
proc place_in_row {y x width} {
    global site_width
    set best ""
    foreach span [free_spans $y] {
        lassign $span a b x0 orient
        set first [expr {$x0 + int(ceil(double($a - $x0) / $site_width)) * $site_width}]
        set last  [expr {$x0 + int(floor(double($b - $width - $x0) / $site_width)) * $site_width}]
        if {$last < $first} {
            continue
        }
        set left [expr {$x0 + round(double($x - $width / 2 - $x0) / $site_width) * $site_width}]
        set left [expr {min(max($left, $first), $last)}]
        if {$best eq "" || abs($left + $width / 2 - $x) < abs([lindex $best 0] + $width / 2 - $x)} {
            set best [list $left $orient]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Registers and their clock domains
# ----------------------------------------------------------------------------
set registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set match 0
    foreach pattern $spares(registers) {
        if {[string match $pattern $master]} {
            set match 1
        }
    }
    if {!$match} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [clock_port $clock_net]
    if {$clock ni $spares(clocks)} {
        error "spares: [$inst getName] has clock '$clock'"
    }
    lappend registers [concat [list [$inst getName] $clock] [center $inst] [list [$clock_net getName]]]
}
puts "spares: [llength $registers] registers"

set async_targets {}
foreach pattern $spares(async_near) {
    foreach entry $registers {
        if {[string match $pattern [lindex $entry 0]]} {
            lappend async_targets $entry
        }
    }
}

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------
# The gates and ties stand in one row and the flops in the row above, both
# centered on the cluster's x, and the cluster's center lies on the edge
# between the two rows.
proc width_of {masters} {
    global db
    set width 0
    foreach name $masters {
        incr width [[$db findMaster $name] getWidth]
    }
    return $width
}
set gate_width [width_of [concat $spares(gates) $spares(ties)]]
set flop_width [width_of [concat [lrepeat [llength $spares(clocks)] $spares(flop)] \
                         [expr {[llength $async_targets] ? $spares(async_flop) : ""}]]]
# Registers still move in legal placement, so clusters are placed for a
# reach with room for that (spares(insert_reach)).
set reach [dbu $spares(insert_reach)]

# Center {x y gate_row gates flops} of the free cluster place nearest the
# point, where gates and flops are {left orient}, or "" where none lies
# within the reach
proc find_place {x y} {
    global rows row_ys row_height gate_width flop_width reach spares
    set best ""
    set best_distance 0
    foreach row_y $row_ys {
        set center_y [expr {$row_y + $row_height}]
        if {abs($center_y - $y) > $reach || ![dict exists $rows $center_y]} {
            continue
        }
        set gates [place_in_row $row_y $x $gate_width]
        if {$gates eq ""} {
            continue
        }
        set center_x [expr {[lindex $gates 0] + $gate_width / 2}]
        set flops [place_in_row $center_y $center_x $flop_width]
        if {$flops eq "" || abs([lindex $flops 0] + $flop_width / 2 - $center_x) + $flop_width / 2
            + $row_height / 2 > [dbu $spares(radius)]} {
            continue
        }
        set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $center_x $center_y $row_y $gates $flops]
            set best_distance $distance
        }
    }
    return $best
}

proc take {place} {
    global obstacles row_height gate_width flop_width
    lassign $place x y row_y gates flops
    set gates [lindex $gates 0]
    set flops [lindex $flops 0]
    lappend obstacles [list $gates $row_y [expr {$gates + $gate_width}] $y]
    lappend obstacles [list $flops $y [expr {$flops + $flop_width}] [expr {$y + $row_height}]]
}

proc reach_of {entry places} {
    lassign $entry - - x y
    set best 1e18
    foreach place $places {
        set best [expr {min($best, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
    }
    return $best
}

# Grid points
set core [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
if {[info exists spares(grid)]} {
    lassign $spares(grid) columns lines
} else {
    set columns [expr {int(ceil($core_width / double([dbu $spares(pitch)])))}]
    set lines   [expr {int(ceil($core_height / double([dbu $spares(pitch)])))}]
}
set places {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}]
        set y [expr {[$core yMin] + ($line + 0.5) * $core_height / $lines}]
        set place [find_place [expr {round($x)}] [expr {round($y)}]]
        if {$place eq "" || abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) > [dbu $spares(snap)]} {
            continue
        }
        set served 0
        foreach entry $registers {
            if {[reach_of $entry [list $place]] <= $reach} {
                set served 1
                break
            }
        }
        if {$served} {
            take $place
            lappend places $place
        }
    }
}
puts "spares: [llength $places] clusters on a grid of $columns x $lines, points over macros and blockages dropped"

# Registers still out of reach get a cluster at the nearest free place.
set added 0
while 1 {
    set outside ""
    foreach entry $registers {
        if {[reach_of $entry $places] > $reach} {
            set outside $entry
            break
        }
    }
    if {$outside eq ""} {
        break
    }
    set place [find_place [lindex $outside 2] [lindex $outside 3]]
    if {$place eq "" || [reach_of $outside [list $place]] > $reach} {
        error "spares: no free place within reach of [lindex $outside 0]"
    }
    take $place
    lappend places $place
    incr added
}
puts "spares: $added clusters added for registers out of reach"

# Where the settings ask for it, a cluster whose registers all lie in reach
# of others is dropped, those serving the fewest registers first.
proc served {place} {
    global registers reach
    set count 0
    foreach entry $registers {
        if {[reach_of $entry [list $place]] <= $reach} {
            incr count
        }
    }
    return $count
}
# Routing adds buffers to the logic, so the clusters kept must hold
# spares(min_share) percent of the logic cells' area at insertion.
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
        set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set cluster_area [expr {[microns [expr {$gate_width + [[$db findMaster $spares(flop)] getWidth]}]] * [microns $row_height]}]
set keep_count [expr {int(ceil($spares(min_share) / 100.0 * $logic_area / $cluster_area))}]

set ranked [lsort -integer -index 1 [lmap place $places { list $place [served $place] }]]
set dropped 0
foreach entry [expr {$spares(drop_redundant) ? $ranked : {}}] {
    if {[llength $places] <= $keep_count} {
        break
    }
    set place [lindex $entry 0]
    set others [lsearch -all -inline -not -exact $places $place]
    set needed 0
    foreach register $registers {
        if {[reach_of $register [list $place]] <= $reach && [reach_of $register $others] > $reach} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        set places $others
        incr dropped
    }
}
puts "spares: $dropped clusters dropped whose registers other clusters reach, at least $keep_count kept"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every input is tied: the first input of a gate low and the others high,
# a flop's data and scan inputs low and its scan enable on the level's scan
# enable. The asynchronous set and clear of the reset flop are tied high.
set enable_net [[$block findBTerm $spares(enable)] getNet]
proc add_cell {cluster name master left y orient} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $left $y
    return $inst
}

# Clock net of a domain that most registers in a cluster's reach have
proc busiest {nets clock} {
    set best ""
    set most 0
    foreach key [lsort [dict keys $nets]] {
        if {[lindex $key 0] eq $clock && [dict get $nets $key] > $most} {
            set best [lindex $key 1]
            set most [dict get $nets $key]
        }
    }
    return $best
}

set cluster 0
set area 0.0
array set count {}
foreach place $places {
    lassign $place x y row_y gates flops
    lassign $gates gates gate_orient
    lassign $flops flops flop_orient
    set prefix spare_$cluster

    set low  [odb::dbNet_create $block ${prefix}_tie_low]
    set high [odb::dbNet_create $block ${prefix}_tie_high]
    set cells {}
    set left $gates
    set number 0
    foreach master [concat $spares(ties) $spares(gates)] {
        set kind [string tolower [lindex [split $master _] 0]]
        set inst [add_cell $cluster ${prefix}_${kind}_$number $master $left $row_y $gate_orient]
        incr left [[$inst getMaster] getWidth]
        incr number
        set first 1
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {$first ? $low : $high}]
                set first 0
            } elseif {$master eq [lindex $spares(ties) 0]} {
                $iterm connect $low
            } elseif {$master eq [lindex $spares(ties) 1]} {
                $iterm connect $high
            }
        }
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lappend cells $inst
    }

    # Flops of each domain with a register in reach, and the reset flop
    # where a handshake or address-phase flop lies within its reach
    # A flop takes the clock net, gated or not, that most registers of its
    # domain in reach have, so that a change which adds a stage beside them
    # is gated as they are.
    set domains {}
    set nets {}
    foreach entry $registers {
        if {[reach_of $entry [list $place]] <= $reach} {
            set clock [lindex $entry 1]
            if {$clock ni $domains} {
                lappend domains $clock
            }
            dict incr nets [list $clock [lindex $entry 4]]
        }
    }
    set async_domain ""
    set async_best 1e18
    foreach entry $async_targets {
        set distance [reach_of $entry [list $place]]
        if {$distance <= [dbu $spares(async_reach)] && $distance < $async_best} {
            set async_domain [lindex $entry 1]
            set async_net [lindex $entry 4]
            set async_best $distance
        }
    }
    set left $flops
    foreach clock [lsort $domains] {
        set inst [add_cell $cluster ${prefix}_flop_$clock $spares(flop) $left $y $flop_orient]
        incr left [[$inst getMaster] getWidth]
        [$inst findITerm CLK] connect [$block findNet [busiest $nets $clock]]
        [$inst findITerm D]   connect $low
        [$inst findITerm SI]  connect $low
        [$inst findITerm SE]  connect $enable_net
        [$inst findITerm QN]  connect [odb::dbNet_create $block ${prefix}_flop_${clock}_qn]
        $inst setPlacementStatus FIRM
        lappend cells $inst
    }
    if {$async_domain ne ""} {
        set inst [add_cell $cluster ${prefix}_reset_flop_$async_domain $spares(async_flop) $left $y $flop_orient]
        [$inst findITerm CLK]    connect [$block findNet $async_net]
        [$inst findITerm D]      connect $low
        [$inst findITerm RESETN] connect $high
        [$inst findITerm SETN]   connect $high
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lappend cells $inst
    }

    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        incr count($master)
    }
    incr cluster
}
write_spare_map $run_dir/$stage.spares

# Cells made here are joined to the supply by the grid's connection rules,
# as those that the repairs add are.
global_connect

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set worst 0
foreach entry $registers {
    set worst [expr {max($worst, [reach_of $entry $places])}]
}
foreach master [lsort [array names count]] {
    puts [format "spares: %-26s %4d" $master $count($master)]
}
puts [format "spares: %d clusters, %.2f um2, %.2f%% of %.1f um2 of logic cells, worst reach %.2f um" \
    $cluster $area [expr {100.0 * $area / $cell_area}] $cell_area [microns $worst]]

save_stage
