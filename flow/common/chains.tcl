# ----------------------------------------------------------------------------
# chains.tcl  Scan chains stitched by location, and port buffers
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops and their places
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $chains(flop_pattern) [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list [$inst getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set count  [llength $flops]
set chains_count [llength [get_ports $chains(input)\[*\]]]
if {$count == 0 || $chains_count == 0} {
    error "chains: $count scan flops, $chains_count scan inputs"
}
puts "chains: $count scan flops in $chains_count chains"

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain takes a band of equal flop count, chain 0 the southern one. It
# runs east through the upper half of its band and back west through the
# lower half, so both of its ends lie near the west edge, where the scan
# pins are. Within a half the order snakes up and down strips of
# chains(strip) um.
proc snake {members westward} {
    global chains
    set west [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set keyed {}
    foreach member $members {
        lassign $member name x y
        set strip [expr {int(($x - $west) / $chains(strip))}]
        set rise  [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $rise $name $x $y]
    }
    set keyed [lsort -real -index 1 $keyed]
    if {$westward} {
        set keyed [lsort -integer -decreasing -index 0 $keyed]
    } else {
        set keyed [lsort -integer -increasing -index 0 $keyed]
    }
    lmap entry $keyed { lrange $entry 2 4 }
}

set by_height [lsort -real -index 2 $flops]
set orders {}
for {set chain 0} {$chain < $chains_count} {incr chain} {
    set first [expr {$chain * $count / $chains_count}]
    set last  [expr {($chain + 1) * $count / $chains_count - 1}]
    set band  [lrange $by_height $first $last]
    set half  [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$half - 1}]]
    set upper [lrange $band $half end]
    lappend orders [concat [snake $upper 0] [snake $lower 1]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SI of each flop moves from its tie to the QN net of the flop before it.
# The first flop takes the scan input port and the last drives the scan
# output port, whose tie in the RTL goes with its buffers.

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

set report [open $run_dir/$stage.chains w]
puts $report [format "%-6s %-12s %-12s %6s %9s %10s" chain input output flops inverted wire_um]

set ties {}
for {set chain 0} {$chain < $chains_count} {incr chain} {
    set input_port  [$block findBTerm "$chains(input)\[$chain\]"]
    set output_port [$block findBTerm "$chains(output)\[$chain\]"]

    set tied [$output_port getNet]
    $output_port disconnect
    lappend ties [$tied getName]

    set previous [$input_port getNet]
    set length 0.0
    set last_x [microns [[$input_port getBBox] xMin]]
    set last_y [microns [[$input_port getBBox] yMin]]
    foreach member [lindex $orders $chain] {
        lassign $member name x y
        set flop [$block findInst $name]
        set si   [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend ties [[$si getNet] getName]
            $si disconnect
        }
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }
    $output_port connect $previous

    # Every flop's QN inverts, so a chain of odd length inverts.
    set flop_count [llength [lindex $orders $chain]]
    puts $report [format "%-6d %-12s %-12s %6d %9s %10.1f" $chain \
        [$input_port getName] [$output_port getName] $flop_count \
        [expr {$flop_count % 2 ? "yes" : "no"}] $length]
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
# stay those of one cell. The clock port is left to the tree.
buffer_ports -inputs -outputs -buffer_cell $chains(port_buffer)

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
