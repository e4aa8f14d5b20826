# ----------------------------------------------------------------------------
# stitch.tcl  New scan flops spliced into the chain of their clock
# ----------------------------------------------------------------------------

# The port that a clock pin's net comes from, back through buffers,
# inverters and clock gates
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

# The scan loads of a net: a flop's SI, a tile's scan_in or a scan_out port,
# each given with the pin on this net that leads to it. That is the input of
# a buffer or inverter where repair put one into the chain, and such a cell
# may drive functional loads too.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [string match scan_in* $pin]} {
            lappend loads [list $iterm $iterm]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [scan_loads [$output getNet]] {
                        lappend loads [list $iterm [lindex $load 1]]
                    }
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list $bterm $bterm]
        }
    }
    return $loads
}

# Chain of a flop, followed to its scan_out port
proc chain_of {flop} {
    set block [ord::get_db_block]
    set net [[$flop findITerm QN] getNet]
    for {set step 0} {$step < 100000} {incr step} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "stitch: [$net getName] has [llength $loads] scan loads"
        }
        set load [lindex $loads 0 1]
        if {[string match *dbBTerm* $load]} {
            regexp {\[(\d+)\]} [$load getName] -> chain
            return $chain
        }
        set pin [[$load getMTerm] getName]
        if {$pin eq "SI"} {
            set net [[[$load getInst] findITerm QN] getNet]
        } else {
            regexp {\[(\d+)\]} $pin -> index
            set net [[[$load getInst] findITerm "scan_out\[$index\]"] getNet]
        }
    }
    error "stitch: no scan_out after [$flop getName]"
}

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
# The new flops of a clock follow the released flop nearest to them, in
# nearest-neighbour order, each synchronizer's second stage directly behind
# its first so that in shift mode the first drives nothing else.
set new_flops {}
foreach entry $registers {
    set inst [lindex $entry 0]
    if {[$inst findITerm SI] ne "NULL"} {
        dict lappend new_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}

set chain_changes {}
dict for {port flops} $new_flops {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set mean_x [expr {$sum_x / [llength $flops]}]
    set mean_y [expr {$sum_y / [llength $flops]}]

    set anchor NULL
    set anchor_distance 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0
            || [string match *stage1_q* [$inst getName]]} {
            continue
        }
        if {[clock_port [[$inst findITerm CLK] getNet]] ne $port} {
            continue
        }
        set loads [scan_loads [[$inst findITerm QN] getNet]]
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne [lindex $loads 0 1]} {
            continue
        }
        lassign [centre $inst] x y
        set gap [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$anchor eq "NULL" || $gap < $anchor_distance} {
            set anchor $inst
            set anchor_distance $gap
        }
    }
    if {$anchor eq "NULL"} {
        error "stitch: no released scan flop on $port"
    }
    set chain [chain_of $anchor]

    set order {}
    set left $flops
    set last $anchor
    while {[llength $left]} {
        set best [lindex $left 0]
        foreach inst $left {
            if {[distance $last $inst] < [distance $last $best]} {
                set best $inst
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        set last $best
    }
    set seconds {}
    foreach inst $order {
        if {[string match *stage2_q* [$inst getName]]} {
            dict set seconds [string map {stage2_q stage1_q} [$inst getName]] $inst
        }
    }
    set kept {}
    foreach inst $order {
        if {[string match *stage2_q* [$inst getName]]} {
            continue
        }
        lappend kept $inst
        if {[dict exists $seconds [$inst getName]]} {
            lappend kept [dict get $seconds [$inst getName]]
        }
    }
    if {[llength $kept] != [llength $order]} {
        error "stitch: a second stage on $port has no first stage"
    }

    set previous [[$anchor findITerm QN] getNet]
    set loads [scan_loads $previous]
    if {[llength $loads] != 1} {
        error "stitch: [$anchor getName] has [llength $loads] scan loads"
    }
    set successor [lindex $loads 0 0]
    foreach inst $kept {
        [$inst findITerm SI] connect $previous
        touch $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    touch [$successor getNet]
    $successor disconnect
    $successor connect $previous
    touch $previous
    dict set chain_changes $chain [llength $kept]
    puts "stitch: [llength $kept] flops on $port into chain $chain after [$anchor getName]"
}

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
# The released table with the new lengths. Every added flop inverts, and
# the wire length is the released one.
set table [open $patch(chains_table)]
set rows [split [string trim [read $table]] \n]
close $table
set output [open $prefix.chains w]
puts $output [lindex $rows 0]
foreach row [lrange $rows 1 end] {
    lassign $row chain input port flops inverted wire top tiles
    if {[dict exists $chain_changes $chain]} {
        set count [dict get $chain_changes $chain]
        incr flops $count
        incr top $count
        if {$count % 2} {
            set inverted [expr {$inverted eq "yes" ? "no" : "yes"}]
        }
    }
    puts $output [format "%-6d %-12s %-12s %6d %9s %10.1f %6d %s" $chain $input $port $flops $inverted $wire $top $tiles]
}
close $output
puts [exec cat $prefix.chains]
