# ----------------------------------------------------------------------------
# metal.tcl  Metal-only change on spare cells of a routed layout
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set ::clock_tree_built 1
set level_corners [file join [file dirname $::env(SETTINGS)] corners.tcl]
if {![file exists $level_corners] && [info exists design(base_level)]} {
    set level_corners flow/$design(base_level)/corners.tcl
}
if {[file exists $level_corners]} {
    source $level_corners
} else {
    source flow/common/corners.tcl
}
set_propagated_clock [all_clocks]
set block  [ord::get_db_block]
set prefix $run_dir/$stage

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
# Each line "connect INSTANCE PIN NET" moves the pin from its net, a tie net
# for a spare input, to NET, which is made where it does not exist. Lines
# starting with # are comments.
set changes {}
set number 0
foreach line [split $metal(list) \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    # Names keep their backslashes, so the line is split on blanks alone.
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 4 || [lindex $words 0] ne "connect"} {
        error "metal: $metal(changes) line $number is not 'connect INSTANCE PIN NET': $line"
    }
    lappend changes [lrange $words 1 3]
}
if {![llength $changes]} {
    error "metal: $metal(changes) holds no change"
}

# Every cell, fill too, keeps its master, place and orient.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
global_route -start_incremental

set touched {}
foreach change $changes {
    lassign $change name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "metal: new net $net_name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend touched $net_name
    puts "metal: $name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $net_name"
}

# The changed nets lose their wires and are routed again, the rest stay.
set touched [lsort -unique $touched]
foreach net_name $touched {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $design(signal_layers) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -output_drc           $prefix.drc.rpt \
    -verbose 1
puts "metal: [llength $touched] nets routed again: [join $touched {, }]"

# The router's report is empty when no violation is left.
if {[file size $prefix.drc.rpt] > 0} {
    error "metal: the router left violations, see $prefix.drc.rpt"
}

set after [cell_places]
if {$before ne $after} {
    error "metal: a cell changed its master, place or orient"
}
puts "metal: every one of [dict size $after] cells kept its master, place and orient"

# The layout is saved before its wires are extracted from the written DEF.
save_stage

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
source flow/common/wires.tcl
read_wires $prefix.def $prefix.spef
foreach corner $corners(timing) {
    puts [format "%-4s setup %8.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
source flow/common/report.tcl
