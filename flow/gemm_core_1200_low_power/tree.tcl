# ----------------------------------------------------------------------------
# tree.tcl  Register trees, tile spine, gated SRAM clocks and repair
# ----------------------------------------------------------------------------

source flow/gemm_core/corners.tcl
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the register tree
# ----------------------------------------------------------------------------
# The tree builder would put the tiles on one tree of their own, and the
# SRAMs' clock gates on a leaf far from the SRAM. The tiles get a balanced
# spine instead and the gates hang on the register tree's leaves, so the
# tile pins and the gates' clock inputs are taken off the clock net for the
# tree builder. Each SRAM pin stays on its gate's output.
set tile_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set iterm [$inst findITerm $tree(clock_pin)]
    if {[$master getName] eq $tree(tile_master)} {
        $iterm disconnect
        dict set tile_pins [$inst getName] $iterm
        continue
    }
    set gate NULL
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            set gate [$driver getInst]
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "tree: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend sram_gates [list $iterm $gate]
}
if {[lsort [dict keys $tile_pins]] ne [lsort $tree(tiles)]} {
    error "tree: tiles [dict keys $tile_pins] are not $tree(tiles)"
}

# ----------------------------------------------------------------------------
# Spare flops off the load-enable gates
# ----------------------------------------------------------------------------
# Spare insertion hangs a spare flop on the clock net that most registers
# around it have, and here that can be a net behind a load-enable gate of
# the result path or the weight loader. Such a flop keeps its unknown
# start state until the gate first opens, which left sign-off's
# equivalence undecided on three of them. They are moved to the gate's own
# clock input, where they load the next edge's tied-low D at once.
set moved 0
foreach inst [$block getInsts] {
    if {![string match $spares(flop) [[$inst getMaster] getName]]
        || ![string match spare_* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    set gate NULL
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
        set net [[$gate findITerm CLK] getNet]
        $clock disconnect
        $clock connect $net
        puts "tree: [$inst getName] moved from behind [$gate getName] to [$net getName]"
        incr moved
    }
}
puts "tree: $moved spare flops moved off gated clocks"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The trees are estimated on their own routing layer, whose resistance is a
# third of the platform's clock wire value.
set_wire_rc -clock -layer $tree(wire_layer)
estimate_parasitics -placement

# Options that the layout tool alone takes come from its hook.
set ::tree_options {}
hook tree
clock_tree_synthesis \
    -root_buf             $tree(root_buffer) \
    -buf_list             $tree(buffers) \
    -sink_clustering_size $tree(cluster_size) \
    {*}$::tree_options

set clock_net [[$block findBTerm $tree(clock_port)] getNet]
set register_root ""
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        set register_root [[$iterm getInst] getName]
    }
}

# ----------------------------------------------------------------------------
# Tile clock spine
# ----------------------------------------------------------------------------
# The tile clock pins lie on one line at the column's west edge. A binary
# tree of equal buffers stands just west of it: the root at the middle of
# the column, then the middles of each half and of each pair of tiles, so
# every tile sees the same wire and cells. A feed of repeaters brings the
# clock from the register tree's root to the spine's root.
set spine_master [$db findMaster $tree(spine_buffer)]
set spine_cells {}
set spine_nets  {}

proc spine_buffer {name input x y} {
    global block spine_master spine_cells spine_nets
    set inst [odb::dbInst_create $block $spine_master $name]
    $inst setLocation [dbu [expr {$x - [microns [$spine_master getWidth]] / 2}]] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend spine_cells $name
    lappend spine_nets ${name}_clk
    return $output
}

set pin_y {}
set column_x 1e9
foreach tile $tree(tiles) {
    lassign [[dict get $tile_pins $tile] getAvgXY] - x y
    lappend pin_y [microns $y]
    set column_x [expr {min($column_x, [microns $x])}]
}
set spine_x [expr {$column_x - $tree(spine_offset)}]

# Middles of each level, from the tiles up to the root
set levels [list $pin_y]
while {[llength [lindex $levels end]] > 1} {
    set below [lindex $levels end]
    set middles {}
    foreach {low high} $below {
        lappend middles [expr {($low + $high) / 2.0}]
    }
    lappend levels $middles
}
set root_y [lindex $levels end 0]

# Feed from the register root along x, then along the column to the root
lassign [[[$block findInst $register_root] findITerm A] getAvgXY] - start_x start_y
set start_x [microns $start_x]
set start_y [microns $start_y]
set run_x  [expr {$spine_x - $start_x}]
set run_y  [expr {$root_y - $start_y}]
set length [expr {abs($run_x) + abs($run_y)}]
set steps  [expr {max(1, int(ceil($length / $tree(feed_step))))}]
set net $clock_net
for {set step 0} {$step < $steps} {incr step} {
    set way [expr {$length * $step / $steps}]
    if {$way <= abs($run_x)} {
        set x [expr {$start_x + ($run_x < 0 ? -$way : $way)}]
        set y $start_y
    } else {
        set x $spine_x
        set y [expr {$start_y + ($run_y < 0 ? -1 : 1) * ($way - abs($run_x))}]
    }
    set net [spine_buffer tile_clock_feed_$step $net $x $y]
}
set feed_net $net

# The spine itself
set inputs [list [spine_buffer tile_clock_root $feed_net $spine_x $root_y]]
for {set level [expr {[llength $levels] - 2}]} {$level >= 1} {incr level -1} {
    set outputs {}
    set index 0
    foreach y [lindex $levels $level] {
        set input [lindex $inputs [expr {$index / 2}]]
        lappend outputs [spine_buffer tile_clock_${level}_$index $input $spine_x $y]
        incr index
    }
    set inputs $outputs
}
set index 0
foreach tile $tree(tiles) {
    [dict get $tile_pins $tile] connect [lindex $inputs [expr {$index / 2}]]
    incr index
}
puts "tree: tile spine of [llength $spine_cells] buffers, root at ([format %.1f $spine_x], [format %.1f $root_y]) um"

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------
# An SRAM clock pin loads its net like 50 flops, so each SRAM's clock gate
# is sized up to tree(sram_gate) and stands beside the leaf buffer nearest
# to the pin, where the SRAM's clock buffer stood in the tape-out core. It
# hangs tree(sram_levels) nets above that leaf, or as many as
# tree(sram_levels,WRAPPER) gives for one SRAM, so with one level the
# gated pin is clocked with the registers around the SRAM, a gate's delay
# after the leaves' input. Its enable comes from those registers through
# the chip enable logic and must set up at the gate's latch before that
# edge.

# True where a clock net is reached from the clock port without a gate
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Net at the input of a net's driver
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return NULL
}

set leaves {}
foreach pin [all_registers -clock [get_clocks $tree(clock_port)] -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set net [$iterm getNet]
    if {[dict exists $leaves [$net getName]] || ![ungated $net]} {
        continue
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            lassign [$driver getAvgXY] - x y
            dict set leaves [$net getName] [list $x $y]
        }
    }
}

set gate_master [$db findMaster $tree(sram_gate)]
foreach entry $sram_gates {
    lassign $entry iterm gate
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 1e18
    dict for {name place} $leaves {
        lassign $place x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set sram [$iterm getInst]
    set wrapper [lindex [split [$sram getName] .] 0]
    set levels $tree(sram_levels)
    if {[info exists tree(sram_levels,$wrapper)]} {
        set levels $tree(sram_levels,$wrapper)
    }
    set net [$block findNet $best]
    for {set level 0} {$level < $levels} {incr level} {
        set net [parent_net $net]
    }
    $gate swapMaster $gate_master
    lassign [dict get $leaves $best] x y
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $net
    [$iterm getNet] setSigType CLOCK
    puts [format "tree: %s behind %s, %d levels above %s at %.1f um" [$sram getName] [$gate getName] \
        $levels $best [microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Tile lead
# ----------------------------------------------------------------------------
# The tile pins are fed tree(lead) ps ahead of the registers' mean arrival
# at the corner tree(lead_corner), since the tiles add their own tree
# behind the pin. Where the lead is short, buffers go into the feed. Where
# it is long, they go ahead of the register tree's root.
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
hook setup

proc tile_lead {} {
    global tree
    set sum 0.0
    foreach tile $tree(tiles) {
        lassign [pin_arrival [get_pins $tile/$tree(clock_pin)] $tree(clock_port) $tree(lead_corner)] early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    expr {[mean_clock_arrival $tree(clock_port) $tree(lead_corner)] - $sum / [llength $tree(tiles)]}
}

# Driver of the net at a cell's input A
proc input_driver {name} {
    set net [[[[ord::get_db_block] findInst $name] findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
}

set added 0
while 1 {
    estimate_parasitics -placement
    set lead [tile_lead]
    puts [format "tree: tiles lead the registers by %.1f ps at %s" $lead $tree(lead_corner)]
    if {abs($lead - $tree(lead)) <= $tree(lead_tolerance) || $added >= $tree(lead_buffers)} {
        break
    }
    if {$lead > $tree(lead)} {
        set target tile_clock_root
        set name   tile_clock_delay
    } else {
        set target $register_root
        set name   register_clock_delay
    }
    lassign [[[$block findInst $target] findITerm A] getAvgXY] - x y
    insert_buffer -buffer_cell $tree(delay_buffer) -load_pins [get_pins $target/A] \
        -location [list [microns $x] [microns $y]] -buffer_name ${name}_buffer_ -net_name ${name}_net_
    set inserted [input_driver $target]
    lappend spine_cells $inserted
    lappend spine_nets [[[[$block findInst $inserted] findITerm Y] getNet] getName]
    if {$target eq $register_root} {
        set register_root $inserted
    }
    incr added
}

# The spine and its delay buffers are kept as built.
foreach name $spine_cells {
    set_dont_touch [get_cells $name]
}
foreach name $spine_nets {
    set_dont_touch [get_nets $name]
}

# ----------------------------------------------------------------------------
# Port registers lifted
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers on
# port paths, and each of them is to be clocked near that mean. A register
# that the tree builder put on a branch a level deeper than the rest comes
# late. Port registers later than the mean by more than tree(port_late) ps
# at tree(lead_corner) are taken off their leaf and hang, in groups of one
# leaf's grandparent net, on a buffer of their own on that net, one tree
# level higher, at the middle of the group.

# Registers of the clock (not macros or gates) at the start of a path to
# an output or the end of a path from an input
proc port_registers {} {
    global tree
    set clocked {}
    foreach pin [all_registers -clock [get_clocks $tree(clock_port)] -edge_triggered -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
    set names {}
    foreach {side pins} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach end [find_timing_paths $side $pins -path_delay max -group_path_count 100000 \
                         -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $end [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_property $pin full_name]
            set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
            set db_inst [[ord::get_db_block] findInst $inst]
            if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock] || ![dict exists $clocked $inst/CLK]
                || [string match ICG* [[$db_inst getMaster] getName]]} {
                continue
            }
            dict set names $inst 1
        }
    }
    lsort [dict keys $names]
}

# Each port register's late arrival against the mean of them all
proc port_spread {registers} {
    global tree
    set arrivals {}
    set sum 0.0
    foreach name $registers {
        lassign [pin_arrival [get_pins $name/CLK] $tree(clock_port) $tree(lead_corner)] - late
        dict set arrivals $name $late
        set sum [expr {$sum + $late}]
    }
    set mean [expr {$sum / [llength $registers]}]
    set spread {}
    dict for {name late} $arrivals {
        dict set spread $name [expr {$late - $mean}]
    }
    return $spread
}

proc spread_line {spread} {
    set values [dict values $spread]
    format "%d port registers from %+.1f to %+.1f ps of the mean" \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

estimate_parasitics -placement
set port_regs [port_registers]
set spread [port_spread $port_regs]
puts "tree: [spread_line $spread] at $tree(lead_corner) before the lift"
set groups {}
dict for {name late} $spread {
    if {$late <= $tree(port_late)} {
        continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {![ungated $net]} {
        puts [format "tree: %s %+.1f ps behind a clock gate, left" $name $late]
        continue
    }
    set above [parent_net [parent_net $net]]
    if {$above eq "NULL"} {
        error "tree: no grandparent net above [$net getName] for $name"
    }
    dict lappend groups [$above getName] $name
    puts [format "tree: %s %+.1f ps on %s, lifted to %s" $name $late [$net getName] [$above getName]]
}
set port_master [$db findMaster $tree(port_buffer)]
set index 0
dict for {above names} $groups {
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [[[$block findInst $name] findITerm CLK] getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set inst [odb::dbInst_create $block $port_master port_clock_lift_$index]
    $inst setLocation [expr {$sum_x / [llength $names] - [$port_master getWidth] / 2}] \
        [expr {$sum_y / [llength $names]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$block findNet $above]
    set output [odb::dbNet_create $block port_clock_lift_${index}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach name $names {
        set clock [[$block findInst $name] findITerm CLK]
        $clock disconnect
        $clock connect $output
    }
    puts "tree: port_clock_lift_$index ($tree(port_buffer)) on $above drives [llength $names] registers"
    incr index
}
if {$index} {
    estimate_parasitics -placement
    puts "tree: [spread_line [port_spread $port_regs]] at $tree(lead_corner) after the lift"
}

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, so
# the constraints are read again now that the arrival is known.
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
hook setup

estimate_parasitics -placement
clock_report $tree(clock_port) $run_dir/$stage.tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $tree(setup_margin)

# The kit's hold cells (HB*) are free for hold repair alone, so each SRAM
# input takes one or two of them in place of a string of buffers.
unset_dont_use $tree(hold_cells)
repair_timing -hold -hold_margin $tree(hold_margin) -max_buffer_percent $tree(hold_buffers)
set_dont_use $tree(hold_cells)
repair_timing -setup -setup_margin $tree(setup_margin)

detailed_placement -max_displacement $detail(max_displacement)
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_report $tree(clock_port) $run_dir/$stage
foreach corner $corners(timing) {
    puts [format "%-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
source flow/gemm_core_1200_low_power/sram_clocks.tcl
sram_clock_report $run_dir/$stage.sram.rpt

# Shift paths from each QN to the next SI are timed in the main mode too,
# so hold is repaired there alone, where setup is seen as well. The shift
# mode's hold is reported.
set main_mode $::env(SIGNOFF_MODE)
set ::env(SIGNOFF_MODE) $tree(shift_mode)
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
hook setup
foreach corner $corners(timing) {
    puts [format "%-4s %s hold %8.1f ps" $corner $tree(shift_mode) [worst_slack -min -corner $corner]]
}
set ::env(SIGNOFF_MODE) $main_mode
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
hook setup
source flow/common/report.tcl

save_stage
