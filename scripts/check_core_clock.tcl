# ----------------------------------------------------------------------------
# check_core_clock.tcl  Insertion, skew and tile pin arrivals of clk, flat
# ----------------------------------------------------------------------------

# Usage: CORNER=SS|FF CORE_NETLIST=FILE CORE_SPEF=FILE TILE_NETLIST=FILE
#        TILE_SPEF=FILE SCRATCH=FOLDER INSERTION=PS SKEW=PS ADJACENT=PS
#        sta -no_splash -exit scripts/check_core_clock.tcl

# The driving cell on clk would add its own delay ahead of the port, so the
# constraints are read without it.
set source [open constraints/gemm_core.sdc]
set lines  [split [read $source] "\n"]
close $source
set sdc  [file join $::env(SCRATCH) gemm_core.clock.sdc]
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $copy

set mode func
source scripts/flat_design.tcl

# A pin's latency is the mean of its early and late arrival, which is the
# arrival without the 5% derates.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "check_core_clock: no clock arrives at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# ----------------------------------------------------------------------------
# Insertion and skew over every compute flop, tiles included
# ----------------------------------------------------------------------------
# Flops are the kit's cells, so the SRAMs' clock pins stay out.
set lowest  ""
set highest ""
set flops   0
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
    if {![string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} {
        continue
    }
    set value [latency $pin]
    if {$lowest eq "" || $value < [lindex $lowest 0]} {
        set lowest [list $value [get_full_name $pin]]
    }
    if {$highest eq "" || $value > [lindex $highest 0]} {
        set highest [list $value [get_full_name $pin]]
    }
    incr flops
}
if {$flops == 0} {
    error "check_core_clock: no flop on clk"
}
set insertion [lindex $highest 0]
set skew      [expr {[lindex $highest 0] - [lindex $lowest 0]}]
puts [format "lowest  %6.1f ps at %s" {*}$lowest]
puts [format "highest %6.1f ps at %s" {*}$highest]

# ----------------------------------------------------------------------------
# Arrival at each tile's clk pin
# ----------------------------------------------------------------------------
# The pin's arrival is taken where the tile's own tree begins, at the cell
# inputs that the pin feeds inside the tile.
set arrivals {}
foreach tile [get_cells -filter "ref_name == gemm_tile" *] {
    set name   [get_full_name $tile]
    set prefix "$name/"
    set begins {}
    set connected [[get_nets -of_objects [get_pins $name/clk]] connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {![get_property $pin is_hierarchical]
            && [string equal -length [string length $prefix] $prefix [get_full_name $pin]]} {
            lappend begins [latency $pin]
        }
    }
    $connected finish
    if {![llength $begins]} {
        error "check_core_clock: nothing inside $name takes its clk"
    }
    regexp {(\d+)$} $name -> index
    lappend arrivals [list $index $name [tcl::mathfunc::max {*}$begins]]
}
set adjacent ""
set below    ""
foreach entry [lsort -integer -index 0 $arrivals] {
    lassign $entry - name value
    puts [format "clk pin %-8s %6.1f ps" $name $value]
    if {$below ne ""} {
        set step [expr {abs($value - [lindex $below 1])}]
        if {$adjacent eq "" || $step > [lindex $adjacent 0]} {
            set adjacent [list $step [lindex $below 0] $name]
        }
    }
    set below [list $name $value]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures 0
puts [format "insertion %s %.1f ps (at most %s ps) at %s" $corner $insertion $::env(INSERTION) [lindex $highest 1]]
if {$insertion > $::env(INSERTION)} {
    incr failures
}
puts [format "skew %s %.1f ps (at most %s ps) over %d compute flops" $corner $skew $::env(SKEW) $flops]
if {$skew > $::env(SKEW)} {
    incr failures
}
if {$adjacent eq ""} {
    error "check_core_clock: one tile alone has no neighbour"
}
lassign $adjacent step lower upper
puts [format "adjacent tile clk pins %s %.1f ps apart (at most %s ps) at %s and %s" $corner \
    $step $::env(ADJACENT) $lower $upper]
if {$step > $::env(ADJACENT)} {
    incr failures
}
if {$failures} {
    error "check_core_clock: $failures of the three clock figures missed at $corner"
}
