# ----------------------------------------------------------------------------
# chains.tcl  Top scan chains through the tiles, scan_en tree, port buffers
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------
# The clock of a flop is the port reached from its clock pin back through
# buffers, inverters and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

set compute {}
set fabric  {}
foreach inst [$block getInsts] {
    if {![string match $chains(flop_pattern) [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set member [list [$inst getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    switch -- [clock_port [[$inst findITerm CLK] getNet]] \
        $chains(compute_clock) { lappend compute $member } \
        $chains(fabric_clock)  { lappend fabric $member } \
        default { error "chains: [$inst getName] has neither clock" }
}

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $chains(tile_master)} continue
    $inst getName
}]]
set chains_count [llength [get_ports $chains(input)\[*\]]]
if {$chains_count != [llength $tiles] + 1} {
    error "chains: $chains_count scan inputs for [llength $tiles] tiles"
}
puts "chains: [llength $compute] compute and [llength $fabric] fabric scan flops, [llength $tiles] tiles"

# Flop count and inversion of each tile chain, from the tile's own table
set tile_lengths {}
set tile_inverted {}
set table [open $chains(tile_table)]
foreach line [lrange [split [string trim [read $table]] \n] 1 end] {
    lassign $line - - - flops inverted
    lappend tile_lengths $flops
    lappend tile_inverted [expr {$inverted eq "yes"}]
}
close $table
if {[llength $tile_lengths] != $chains(tile_chains)} {
    error "chains: $chains(tile_table) lists [llength $tile_lengths] tile chains"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The compute flops are cut into bands of equal count from south to north,
# so that band t lies near u_tile<t>. A chain snakes up and down strips of
# chains(strip) um from west to east and ends beside its tile's west pins.
proc snake {members} {
    global chains
    set west [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set keyed {}
    foreach member $members {
        lassign $member name x y
        set strip [expr {int(($x - $west) / $chains(strip))}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $name $x $y]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -increasing -index 0 $keyed]
    lmap entry $keyed { lrange $entry 2 4 }
}

# A synchronizer's first stage is followed by its own second stage, so that
# in shift mode it drives nothing else and never ends a chain.
proc keep_synchronizers {order} {
    global chains
    set seconds {}
    foreach member $order {
        set name [lindex $member 0]
        foreach pattern $chains(first_stage) {
            if {[string match $pattern $name]} {
                dict set seconds [string map {stage1_q stage2_q} $name] 1
            }
        }
    }
    set moved {}
    set result {}
    foreach member $order {
        if {[dict exists $seconds [lindex $member 0]]} {
            dict set moved [lindex $member 0] $member
        }
    }
    foreach member $order {
        set name [lindex $member 0]
        if {[dict exists $moved $name]} {
            continue
        }
        lappend result $member
        set second [string map {stage1_q stage2_q} $name]
        if {$second ne $name && [dict exists $moved $second]} {
            lappend result [dict get $moved $second]
        }
    }
    if {[llength $result] != [llength $order]} {
        error "chains: a synchronizer's second stage has no first stage in its chain"
    }
    return $result
}

# The scan ports are timed in every mode, at 40% of the period. Each
# compute chain therefore begins and ends at the compute flop nearest to its
# scan ports, and the long way to its band and back runs between flops.
proc nearest {members port} {
    global chains
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set port_x [microns [$box xMin]]
    set port_y [microns [$box yMin]]
    set best ""
    set best_distance 1e9
    foreach member $members {
        lassign $member name x y
        if {[string match *stage?_q* $name]} {
            continue
        }
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    return $best
}

set tile_count [llength $tiles]
set entries {}
set exits {}
for {set chain 0} {$chain < $tile_count} {incr chain} {
    foreach {list port} [list entries $chains(input)\[$chain\] exits $chains(output)\[$chain\]] {
        set member [nearest $compute $port]
        lappend $list $member
        set compute [lsearch -all -inline -not -exact $compute $member]
    }
}

set by_height [lsort -real -index 2 $compute]
set count [llength $by_height]
set orders {}
for {set chain 0} {$chain < $tile_count} {incr chain} {
    set first [expr {$chain * $count / $tile_count}]
    set last  [expr {($chain + 1) * $count / $tile_count - 1}]
    lappend orders [keep_synchronizers [snake [lrange $by_height $first $last]]]
}
lappend orders [keep_synchronizers [snake $fabric]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SI of each flop, and scan_in of each tile chain, moves from its tie to the
# net before it. Chain t runs through its band of top flops and then through
# tile chains of u_tile<t> and its pair neighbour in turn. The RTL's ties go
# with their cells.
#
# No top wire leaves a tile and enters it again. Such a path shares the
# tile's clock tree at launch and capture, which flat timing credits and a
# tile view cannot, so the views would not match flat timing there. An even
# chain takes the first half of each tile's chains and an odd one the
# second, alternating between the two tiles of a pair and starting at its
# own tile.
if {$tile_count % 2 || $chains(tile_chains) % 2} {
    error "chains: tiles and tile chains must pair up"
}
set half [expr {$chains(tile_chains) / 2}]
set segments {}
for {set chain 0} {$chain < $tile_count} {incr chain} {
    set own   [lindex $tiles $chain]
    set other [lindex $tiles [expr {$chain ^ 1}]]
    set first [expr {($chain % 2) * $half}]
    set list {}
    for {set index $first} {$index < $first + $half} {incr index} {
        lappend list [list $own $index] [list $other $index]
    }
    lappend segments $list
}

# Remove a net that nothing reads, with the cells that drove only it
proc sweep {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set inputs {}
    if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        sweep $input
    }
    return 1
}

# Moves an input pin from its net to another, and keeps the old net's name
proc move_input {iterm net} {
    global ties
    if {[$iterm getNet] ne "NULL"} {
        lappend ties [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
}

# Net of an output pin, made where the pin has none
proc output_net {iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    $iterm getNet
}

set report [open $run_dir/$stage.chains w]
puts $report [format "%-6s %-12s %-12s %6s %9s %10s %6s %s" \
    chain input output flops inverted wire_um top tile_chains]

set ties {}
for {set chain 0} {$chain < $chains_count} {incr chain} {
    set input_port  [$block findBTerm "$chains(input)\[$chain\]"]
    set output_port [$block findBTerm "$chains(output)\[$chain\]"]

    lappend ties [[$output_port getNet] getName]
    $output_port disconnect

    set previous [$input_port getNet]
    set length 0.0
    set last_x [microns [[$input_port getBBox] xMin]]
    set last_y [microns [[$input_port getBBox] yMin]]
    set order [lindex $orders $chain]
    if {$chain < $tile_count} {
        set order [concat [list [lindex $entries $chain]] $order [list [lindex $exits $chain]]]
    }
    set top [llength $order]

    # Every top flop's QN inverts, and each tile chain as its table says.
    # The tile chains come before the last flop.
    set flops  $top
    set invert [expr {$top % 2}]
    set linked {}
    foreach member [lrange $order 0 end-[expr {$chain < $tile_count}]] {
        lassign $member name x y
        set flop [$block findInst $name]
        move_input [$flop findITerm SI] $previous
        set previous [[$flop findITerm QN] getNet]
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }
    if {$chain < $tile_count} {
        foreach segment [lindex $segments $chain] {
            lassign $segment tile_name index
            set tile    [$block findInst $tile_name]
            set box     [$tile getBBox]
            set pin_in  [$tile findITerm "$chains(input)\[$index\]"]
            set pin_out [$tile findITerm "$chains(output)\[$index\]"]
            set x [microns [$box xMin]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
            set last_x $x
            set last_y $y
            move_input $pin_in $previous
            set previous [output_net $pin_out "[$tile getName]_scan_out_$index"]
            incr flops  [lindex $tile_lengths $index]
            incr invert [lindex $tile_inverted $index]
            lappend linked [string trimleft $tile_name u_tile].$index
        }
        lassign [lindex $order end] name x y
        set flop [$block findInst $name]
        move_input [$flop findITerm SI] $previous
        set previous [[$flop findITerm QN] getNet]
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    $output_port connect $previous

    puts $report [format "%-6d %-12s %-12s %6d %9s %10.1f %6d %s" $chain \
        [$input_port getName] [$output_port getName] $flops \
        [expr {$invert % 2 ? "yes" : "no"}] $length $top [expr {[llength $linked] ? [join $linked ,] : "-"}]]
}
close $report

set removed 0
foreach name [lsort -unique $ties] {
    incr removed [sweep $name]
}
puts "chains: $removed tie nets removed"
puts [exec cat $run_dir/$stage.chains]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port meets a buffer alone, so that its timing and load
# stay those of one cell. buffer_ports passes over the test inputs, which the
# constraints hold constant, and the resets, so they get their buffer here.
# Later repairs would take out such a buffer, so it is kept as built. The
# clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell $chains(port_buffer)
foreach name $chains(unbuffered_inputs) {
    insert_buffer -net $name -buffer_cell $chains(port_buffer) \
        -buffer_name ${name}_port_buffer -net_name ${name}_port
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
}

# A level may also hold the nets of its other signal ports as built, since
# a repair after the tree can hang a load on the port ahead of its buffer.
if {[info exists chains(hold_port_nets)] && $chains(hold_port_nets)} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] eq "SIGNAL" && $name ni [list $chains(compute_clock) $chains(fabric_clock)]} {
            set_dont_touch [get_nets [[$bterm getNet] getName]]
        }
    }
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop, the clock gates and the tiles, and is
# constant in every mode, so repair leaves it alone. Its loads are taken in
# clusters of at most chains(enable_fanout) by place, each behind a buffer
# at its centre, and the buffers again, until the port buffer drives no
# more than that.
proc enable_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }
}

proc cluster {iterms size} {
    set placed {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        lappend placed [list $iterm $x $y]
    }
    set columns [expr {max(1, int(ceil(sqrt([llength $placed] / double($size)))))}]
    set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
    set groups {}
    set placed [lsort -integer -index 1 $placed]
    for {set first 0} {$first < [llength $placed]} {incr first $per_column} {
        set column [lsort -integer -index 2 [lrange $placed $first [expr {$first + $per_column - 1}]]]
        for {set start 0} {$start < [llength $column]} {incr start $size} {
            lappend groups [lrange $column $start [expr {$start + $size - 1}]]
        }
    }
    return $groups
}

set enable_net [[[lindex [enable_loads [[$block findBTerm $scan(enable)] getNet]] 0] getInst] findITerm Y]
set enable_net [$enable_net getNet]

# Buffers that repair put on the net before are taken out, so the tree
# starts from the port buffer and every load.
set removed 0
while 1 {
    set found 0
    foreach iterm [enable_loads $enable_net] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            foreach load [enable_loads $output] {
                $load disconnect
                $load connect $enable_net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
    if {!$found} {
        break
    }
}

set level 0
while {[llength [enable_loads $enable_net]] > $chains(enable_fanout)} {
    set buffers 0
    foreach group [cluster [enable_loads $enable_net] $chains(enable_fanout)] {
        set group_pins {}
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign $entry iterm x y
            lappend group_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]]
        insert_buffer -buffer_cell $chains(enable_buffer) -load_pins $group_pins -location $location \
            -buffer_name scan_enable_buffer_${level}_ -net_name scan_enable_net_${level}_
        incr buffers
    }
    puts "chains: scan_en level $level, $buffers buffers"
    incr level
}
puts "chains: $removed earlier scan_en buffers removed"

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $detail(max_displacement)
check_placement -verbose

estimate_parasitics -placement
source flow/common/report.tcl

save_stage
