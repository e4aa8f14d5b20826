# ----------------------------------------------------------------------------
# check_spares.tcl  Spare clusters of a routed level against their map
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=FILE SETTINGS=FILE RUN_DIR=FOLDER INSERTED=MAP LOCKED=MAP
#        SHARE=PERCENT [CHANGES=LIST] openroad -no_init -no_splash -exit scripts/check_spares.tcl
source scripts/read_layout.tcl
source flow/common/spare_map.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------
# Gates and ties must stand as inserted, flops as fixed after the tree.
proc read_map {file} {
    if {![file exists $file]} {
        error "no spare map $file"
    }
    set records {}
    set in [open $file]
    gets $in
    while {[gets $in line] >= 0} {
        if {[string trim $line] ne ""} {
            dict set records [lindex $line 1] $line
        }
    }
    close $in
    return $records
}
set inserted [read_map $::env(INSERTED)]
set locked   [read_map $::env(LOCKED)]

# ----------------------------------------------------------------------------
# Change list of a metal-only change
# ----------------------------------------------------------------------------
# A spare that the list connects is taken: its listed pins must stand on
# the listed nets and its other pins as mapped. Share and reach then
# describe what is left, and are reported, not held.
set changes {}
set changed [expr {[info exists ::env(CHANGES)] && $::env(CHANGES) ne ""}]
if {$changed} {
    if {![file exists $::env(CHANGES)]} {
        error "no change list $::env(CHANGES)"
    }
    set in [open $::env(CHANGES)]
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != 4 || [lindex $words 0] ne "connect"} {
            close $in
            error "line $number of $::env(CHANGES) is not 'connect INSTANCE PIN NET': $line"
        }
        lassign $words - name pin net
        if {[dict exists $changes $name $pin]} {
            fail "the change list connects $name/$pin twice (line $number)"
        }
        dict set changes $name $pin $net
    }
    close $in
    if {![dict size $changes]} {
        error "$::env(CHANGES) holds no change"
    }
}

proc taken {name} {
    dict exists $::changes $name
}

# Map record with the change list's pins on their nets
# A taken flop that stays on its chain keeps its scan output's sinks and
# gains the pins that the list connects to that output's net, QN_NET.
proc changed_record {record name {qn_net ""}} {
    if {![taken $name]} {
        return $record
    }
    # Names keep their backslashes, so the record is split on blanks alone.
    set fields [regexp -all -inline {\S+} $record]
    set pins {}
    set listed [dict get $::changes $name]
    foreach pin [split [lindex $fields 6] ,] {
        regexp {^([A-Za-z0-9]+)} $pin -> pin_name
        if {[dict exists $listed $pin_name]} {
            continue
        }
        if {[string match QN>* $pin] && $qn_net ne ""} {
            set sinks [split [string range $pin 3 end] +]
            dict for {other other_pins} $::changes {
                dict for {other_pin net} $other_pins {
                    if {$net eq $qn_net} {
                        lappend sinks "$other/$other_pin"
                    }
                }
            }
            set pin "QN>[join [lsort $sinks] +]"
        }
        lappend pins $pin
    }
    dict for {pin_name net} $listed {
        lappend pins "$pin_name=$net"
    }
    format "%-7d %-28s %-26s %10.3f %10.3f %-6s %s" {*}[lrange $fields 0 5] [join [lsort $pins] ,]
}

set spare_cells [spare_instances]
set flop_masters [list $spares(flop) $spares(async_flop)]
if {![llength $spare_cells]} {
    fail "no spare cells in $::env(CHECK_DEF)"
}
foreach name [dict keys $locked] {
    if {[$block findInst $name] eq "NULL"} {
        fail "$name of the map is missing from the layout"
    }
}

foreach name [dict keys $changes] {
    if {[string match spare_* $name] && ![dict exists $locked $name]} {
        fail "$name of the change list is not in the map"
    }
}

set moved 0.0
foreach inst $spare_cells {
    set name   [$inst getName]
    set record [spare_record $inst]
    set master [[$inst getMaster] getName]
    if {![dict exists $locked $name]} {
        fail "$name is not in the map"
        continue
    }
    set reference [expr {$master in $flop_masters ? [dict get $locked $name] : [dict get $inserted $name]}]
    set qn [$inst findITerm QN]
    set qn_net [expr {$qn ne "NULL" && [$qn getNet] ne "NULL" ? [[$qn getNet] getName] : ""}]
    set reference [changed_record $reference $name $qn_net]
    if {[string trim $record] ne [string trim $reference]} {
        fail "$name differs from its map: '$record' against '$reference'"
    }
    if {[dict exists $inserted $name]} {
        set first [dict get $inserted $name]
        set moved [expr {max($moved, abs([lindex $record 3] - [lindex $first 3]) + abs([lindex $record 4] - [lindex $first 4]))}]
    }
}

# ----------------------------------------------------------------------------
# Ties, chains and clocks
# ----------------------------------------------------------------------------
proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

set chain_flops 0
foreach inst $spare_cells {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ([taken $name] && [dict exists $changes $name $pin])} {
            continue
        }
        if {$net eq "NULL"} {
            fail "$name/$pin is open"
            continue
        }
        switch -- $pin {
            CLK {
                set clock [clock_port $net]
                if {$clock ni $spares(clocks)} {
                    fail "$name/CLK reaches no clock port ('$clock')"
                }
            }
            SE {
                if {[spare_source $net] ne "port:$spares(enable)"} {
                    fail "$name/SE is not on $spares(enable)"
                }
            }
            SI {
                set source [spare_source $net]
                if {[driver_master $net] in $spares(ties) || $source eq "none"} {
                    fail "$name/SI is not on a chain"
                } else {
                    incr chain_flops
                }
                set sinks [spare_sinks [[$inst findITerm QN] getNet]]
                if {![llength $sinks]} {
                    fail "$name/QN drives no scan input"
                }
            }
            default {
                regexp {^(spare_[0-9]+)_} $name -> cluster
                if {[driver_master $net] ni $spares(ties) || ![string match ${cluster}_tie_* [$net getName]]} {
                    fail "$name/$pin is not on a tie cell of its cluster ([$net getName])"
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Every spare lies in a row, off macros, halos, channels and hard blockages.
set rows_boxes [lmap row [$block getRows] { $row getBBox }]
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blocked [$blockage getBBox]
    }
}
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
        lappend blocked [$other getBBox]
    }
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}
proc inside {a b} {
    expr {[$a xMin] >= [$b xMin] && [$a xMax] <= [$b xMax] && [$a yMin] >= [$b yMin] && [$a yMax] <= [$b yMax]}
}
foreach inst $spare_cells {
    set box [$inst getBBox]
    set in_row 0
    foreach row $rows_boxes {
        if {[inside $box $row]} {
            set in_row 1
        }
    }
    if {!$in_row} {
        fail "[$inst getName] stands outside the rows"
    }
    foreach other $blocked {
        if {[overlaps $box $other]} {
            fail "[$inst getName] overlaps a blockage or macro"
        }
    }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# A full cluster holds every gate and tie of the plan and a flop of each
# domain that it serves. Its center lies on the top edge of its gate row,
# halfway along the gates.
set clusters {}
foreach inst $spare_cells {
    regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
    dict lappend clusters $cluster $inst
}
set full {}
set reset_flops {}
foreach cluster [dict keys $clusters] {
    set masters {}
    set domains {}
    set x0 1e18
    set x1 -1e18
    set top -1e18
    foreach inst [dict get $clusters $cluster] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {[taken [$inst getName]]} {
            continue
        }
        lappend masters $master
        if {$master eq $spares(flop)} {
            lappend domains [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {$master eq $spares(async_flop)} {
            lappend reset_flops [list [clock_port [[$inst findITerm CLK] getNet]] {*}[center $inst]]
        } else {
            set x0  [expr {min($x0, [$box xMin])}]
            set x1  [expr {max($x1, [$box xMax])}]
            set top [expr {max($top, [$box yMax])}]
        }
    }
    set complete 1
    foreach master [concat $spares(gates) $spares(ties)] {
        set index [lsearch -exact $masters $master]
        if {$index < 0} {
            set complete 0
        } else {
            set masters [lreplace $masters $index $index]
        }
    }
    if {$complete && [llength $domains]} {
        lappend full [list $domains [expr {($x0 + $x1) / 2}] $top]
    }
    if {$changed} {
        set used {}
        foreach inst [dict get $clusters $cluster] {
            if {[taken [$inst getName]]} {
                lappend used [[$inst getMaster] getName]
            }
        }
        puts [format "spares: cluster %s took %d%s, %d left, %s" $cluster [llength $used] \
            [expr {[llength $used] ? " ([join [lsort $used] { }])" : ""}] \
            [expr {[llength [dict get $clusters $cluster]] - [llength $used]}] [expr {$complete ? "full" : "no longer full"}]]
    }
}

# Every spare lies within the cluster's radius of its center.
set radius 0
foreach cluster [dict keys $clusters] {
    set members [dict get $clusters $cluster]
    set x0 1e18
    set x1 -1e18
    set top -1e18
    foreach inst $members {
        if {[[$inst getMaster] getName] ni $flop_masters} {
            set box [$inst getBBox]
            set x0  [expr {min($x0, [$box xMin])}]
            set x1  [expr {max($x1, [$box xMax])}]
            set top [expr {max($top, [$box yMax])}]
        }
    }
    foreach inst $members {
        lassign [center $inst] x y
        set distance [expr {(abs($x - ($x0 + $x1) / 2) + abs($y - $top)) / $unit}]
        set radius [expr {max($radius, $distance)}]
        if {$distance > $spares(radius)} {
            fail [format "%s lies %.2f um from its cluster's center, more than %s um" [$inst getName] $distance $spares(radius)]
        }
    }
}

# Clock net of every spare flop
foreach inst $spare_cells {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        puts [format "spares: %-30s clock %-5s on %s" [$inst getName] [clock_port [$clock getNet]] [[$clock getNet] getName]]
    }
}

set worst 0
set worst_name ""
set registers 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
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
    incr registers
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [center $inst] x y
    set best 1e18
    foreach cluster $full {
        lassign $cluster domains cx cy
        if {$clock in $domains} {
            set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_name [$inst getName]
    }
}
set worst [expr {$worst / $unit}]
if {$worst > $spares(reach)} {
    set text [format "%s lies %.2f um from a full cluster of its clock, more than %s um" $worst_name $worst $spares(reach)]
    if {$changed} {
        puts "spares: $text (after the change, reported)"
    } else {
        fail $text
    }
}

# Handshake and address-phase flops with a reset flop of their clock in reach
foreach pattern $spares(async_near) {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [string match spare_* [$inst getName]]
            || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        lassign [center $inst] x y
        set best 1e18
        foreach flop $reset_flops {
            lassign $flop domain fx fy
            if {$domain eq $clock} {
                set best [expr {min($best, abs($fx - $x) + abs($fy - $y))}]
            }
        }
        set best [expr {$best / $unit}]
        puts [format "spares: reset flop %.2f um from %s" $best [$inst getName]]
        if {$best > $spares(async_reach)} {
            set text [format "no reset flop of %s within %s um of %s" $clock $spares(async_reach) [$inst getName]]
            if {$changed} {
                puts "spares: $text (after the change, reported)"
            } else {
                fail $text
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[standard_cell $master] && ![string match spare_* [$inst getName]]} {
        set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    }
}
set counts {}
set areas {}
set spare_area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    dict incr counts [$master getName]
    if {![dict exists $areas [$master getName]]} {
        dict set areas [$master getName] 0.0
    }
    dict set areas [$master getName] [expr {[dict get $areas [$master getName]] + $area}]
    set spare_area [expr {$spare_area + $area}]
}
puts [format "%-26s %6s %10s %8s" type count area_um2 share_%]
foreach master [lsort [dict keys $counts]] {
    puts [format "%-26s %6d %10.2f %8.3f" $master [dict get $counts $master] [dict get $areas $master] \
        [expr {100.0 * [dict get $areas $master] / $logic_area}]]
}
set share [expr {100.0 * $spare_area / $logic_area}]
if {$changed} {
    set left_area 0.0
    set left 0
    foreach inst $spare_cells {
        if {![taken [$inst getName]]} {
            set master [$inst getMaster]
            set left_area [expr {$left_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
            incr left
        }
    }
    puts [format "spares: %d cells left after the change, %.2f um2, %.2f%% of the logic cells" \
        $left $left_area [expr {100.0 * $left_area / $logic_area}]]
}
puts [format "spares: %d cells in %d clusters (%d full), %.2f um2, %.2f%% of %.1f um2 of logic cells" \
    [llength $spare_cells] [dict size $clusters] [llength $full] $spare_area $share $logic_area]
puts [format "spares: worst reach %.2f um (%s) over %d registers, limit %s um" $worst $worst_name $registers $spares(reach)]
puts [format "spares: %d spare flops on chains, largest move of a spare from insertion %.3f um, largest distance from a cluster's center %.2f um" $chain_flops $moved $radius]
if {$share < $::env(SHARE)} {
    fail [format "spares take %.2f%% of the logic cells' area, less than %s%%" $share $::env(SHARE)]
}

if {[llength $failures]} {
    error "check_spares: [llength $failures] failures"
}
if {$changed} {
    set taken_count [llength [lsearch -all -glob [dict keys $changes] spare_*]]
    puts "spares: $taken_count spares taken by $::env(CHANGES), each on its listed nets, every other spare as mapped, tied and chained"
} else {
    puts "spares: every spare as mapped, tied, chained and within reach"
}
