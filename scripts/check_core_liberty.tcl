# ----------------------------------------------------------------------------
# check_core_liberty.tcl  Core Liberty view against the core's own timing
# ----------------------------------------------------------------------------

# Usage: SIDE=own|view CORNER=SS|TT|FF VIEWS=FOLDER PORTS=FILE SCRATCH=FOLDER
#        sta -no_splash -exit scripts/check_core_liberty.tcl
#
# SIDE=own times the routed top from its hand-off netlist, parasitics and
# tile views, and writes every port's slack to PORTS. SIDE=view times the
# core's Liberty view of the same corner in a shell and compares.
source $::env(CORE_SETTINGS)
source flow/common/platform.tcl
set side    $::env(SIDE)
set corner  $::env(CORNER)
set handoff $::env(VIEWS)
set ports   $::env(PORTS)

set netlist $handoff/gemm_core/gemm_core.v
set spef    $handoff/gemm_core/gemm_core.spef
set tile    $handoff/gemm_tile/gemm_tile_[string tolower $corner].lib
set model   $handoff/gemm_core/gemm_core_[string tolower $corner].lib
foreach file [list $netlist $spef $tile $model] {
    if {![file exists $file]} {
        error "check_core_liberty: no $file"
    }
}

# ----------------------------------------------------------------------------
# Design of this side
# ----------------------------------------------------------------------------
foreach lib [platform_libs $corner $design(flavours)] {
    read_liberty $lib
}
foreach lib $design(macro_libs) {
    if {![string match *gemm_tile* [file tail $lib]]} {
        read_liberty $lib
    }
}

if {$side eq "own"} {
    read_liberty $tile
    read_verilog $netlist
    link_design gemm_core
} else {
    # The shell has the core's ports, each wired to the view's pin of the
    # same name.
    set file [open $netlist]
    set header ""
    while {[gets $file line] >= 0 && ![regexp {^\s*wire\M} $line]} {
        append header $line "\n"
    }
    close $file
    set names {}
    set lines {}
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $header] {
        lappend names $name
        lappend lines "  $direction $range $name;"
    }
    set shell $::env(SCRATCH)/gemm_core_shell.v
    set file [open $shell w]
    puts $file "module gemm_core_shell ([join $names {, }]);"
    puts $file [join $lines "\n"]
    puts $file "  gemm_core u_core ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file

    read_liberty $model
    read_verilog $shell
    link_design gemm_core_shell
}

# ----------------------------------------------------------------------------
# Constraints of the func mode
# ----------------------------------------------------------------------------
# The view holds no register to measure the mean clock arrival on, so both
# sides count the port budgets from the clock edge at the ports, which the
# constraints do before the clock tree is built. Slacks are then those of
# the sign-off less the mean arrival, on both sides alike.
set ::SIGNOFF_MODE func
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
if {$side eq "own"} {
    read_spef $spef
    source scripts/parasitics.tcl
    require_parasitics check_core_liberty
}

# ----------------------------------------------------------------------------
# Slack through every port
# ----------------------------------------------------------------------------
# Clock ports are left out, and "" stands for a port with no constrained
# path of that kind.
proc slack {port kind} {
    set value [get_property $port $kind]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# A port that no pin of the design connects to has no path, though the
# timer gives it a slack of its own input delay.
proc connected {port} {
    foreach net [get_nets -quiet [get_full_name $port]] {
        if {[llength [get_pins -quiet -of_objects $net]]} {
            return 1
        }
    }
    return 0
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}
set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    if {[connected $port]} {
        lappend rows [list $name [slack $port slack_max] [slack $port slack_min]]
    } else {
        lappend rows [list $name "" ""]
    }
}
if {![llength $rows]} {
    error "check_core_liberty: no port of $side at $corner"
}

if {$side eq "own"} {
    set file [open $ports w]
    puts $file [join $rows "\n"]
    close $file
    puts [format "core own timing at %s: %d ports in %s" $corner [llength $rows] $ports]
    exit
}

# ----------------------------------------------------------------------------
# View against the own timing
# ----------------------------------------------------------------------------
if {![file exists $ports]} {
    error "check_core_liberty: no $ports"
}
set file [open $ports]
foreach row [split [string trim [read $file]] "\n"] {
    lassign $row name setup hold
    set own($name) [list $setup $hold]
}
close $file

set worst     {}
set all       {}
set compared  0
set unmatched 0
set over      0
foreach row $rows {
    lassign $row name view_setup view_hold
    if {![info exists own($name)]} {
        puts "FAIL $name is no port of the own timing"
        incr unmatched
        continue
    }
    foreach kind {setup hold} view [list $view_setup $view_hold] truth $own($name) {
        if {($view eq "") != ($truth eq "")} {
            puts "FAIL $name $kind is timed only [expr {$view eq "" ? "in the own timing" : "by the view"}]"
            incr unmatched
            continue
        }
        if {$view eq ""} {
            continue
        }
        set difference [expr {$view - $truth}]
        lappend all [list [expr {abs($difference)}] $kind $name $view $truth $difference]
        incr compared
        if {abs($difference) > 10} {
            incr over
        }
        if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $difference $name $view $truth]
        }
    }
    unset own($name)
}
foreach name [array names own] {
    puts "FAIL $name of the own timing is no port of the view"
    incr unmatched
}

# The three ports at each end of the differences, for setup and hold
foreach kind {setup hold} {
    set entries [lsort -real -index 5 [lsearch -all -inline -index 1 $all $kind]]
    set ends [lrange $entries 0 2]
    foreach entry [lrange $entries end-2 end] {
        if {$entry ni $ends} {
            lappend ends $entry
        }
    }
    foreach entry $ends {
        lassign $entry - kind name view truth difference
        puts [format "port %-5s %-14s view %7.1f ps, own %7.1f ps, difference %+6.1f ps" $kind $name $view $truth $difference]
    }
}
set largest 0.0
foreach kind {setup hold} {
    if {[dict exists $worst $kind]} {
        lassign [dict get $worst $kind] difference name view truth
        puts [format "worst %s %s: view %.1f ps, own %.1f ps, difference %+.1f ps" $kind $name $view $truth $difference]
        set largest [expr {max($largest, abs($difference))}]
    }
}
puts [format "core view at %s against own timing: %.1f ps at most, %d of %d slacks over 10 ps, %d unmatched" \
    $corner $largest $over $compared $unmatched]
if {$compared == 0} {
    error "check_core_liberty: no port slack to compare at $corner"
}
if {$unmatched} {
    error "check_core_liberty: the view and the own timing time different ports at $corner"
}
