# ----------------------------------------------------------------------------
# power_report.tcl  Flat core power per instance at TT
# ----------------------------------------------------------------------------
source $::env(SETTINGS)
source flow/common/platform.tcl
source scripts/parasitics.tcl

set out $::env(OUT)
file mkdir $out
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set min_share 0.95

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set kit_libs [platform_libs TT {RVT LVT SLVT}]
set sram_libs [lsearch -all -inline -not $design(macro_libs) *gemm_tile*]
set inputs [list {*}$kit_libs {*}$sram_libs $::env(CORE_NETLIST) $::env(TILE_NETLIST) \
                $::env(CORE_SPEF) $::env(TILE_SPEF) $design(sdc)]

# An activity entry is a SAIF or VCD file of the whole core, or sign-off's
# activity script of a level, with INSTANCE= in front for a tile's.
set activity_files {}
set dump ""
foreach entry $::env(ACTIVITY) {
    if {[regexp {\.(saif|vcd)$} $entry]} {
        set dump $entry
        lappend inputs $entry
    } elseif {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
        if {$instance ni $tiles} {
            error "power_report: $instance is no tile"
        }
        lappend activity_files $instance $file
        lappend inputs $file
    } else {
        lappend activity_files "" $entry
        lappend inputs $entry
    }
}
if {$dump eq "" && [llength $activity_files] == 0} {
    error "power_report: no activity"
}
foreach file $inputs {
    if {![file readable $file]} {
        error "power_report: missing input $file"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach lib $kit_libs {
    read_liberty $lib
}

# The kit's SRAM views time rd_out from clk as a rising-edge arc. The
# timer's activity propagation never crosses that arc in a cell without
# flip-flops, nor enters the clock network, so rd_out would keep no activity
# and its switching would be lost. Copies that time rd_out combinationally
# from ce_in are read instead. Its slew table depends on the load alone, so
# only the delay, which is not reported here, changes.
file mkdir $out/liberty
foreach lib $sram_libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[regsub -all {related_pin : "clk" ;(\s+)timing_type : rising_edge;} $text \
             {related_pin : "ce_in" ;\1timing_type : combinational;} text] != 1} {
        error "power_report: $lib has not exactly one rising-edge read arc"
    }
    set copy $out/liberty/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
}

# The tile is read as its netlist, so no tile Liberty is loaded.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CORE_NETLIST)
link_design $design(top)

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]

read_spef $::env(CORE_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}
require_parasitics power_report
set_cmd_units -time ns -capacitance pF -resistance kOhm -power W

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Sign-off's scripts key each pin by its name with dots for slashes and
# without escapes. Only their table is taken: their own loop would set a
# tile's pins on the top's names.
proc activity_table {file} {
    array unset ::so::activity
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match {set "::so::activity(*} $line]} {
            eval $line
        }
    }
    close $channel
    if {![array exists ::so::activity]} {
        error "power_report: no activity in $file"
    }
    return [array get ::so::activity]
}

proc plain_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}

namespace eval ::so {}
if {$dump ne ""} {
    if {![info exists ::env(SCOPE)] || $::env(SCOPE) eq ""} {
        error "power_report: SCOPE names the core's instance in $dump"
    }
    if {[string match *.saif $dump]} {
        read_saif -scope $::env(SCOPE) $dump
    } else {
        read_vcd -scope $::env(SCOPE) $dump
    }
}

foreach {instance file} $activity_files {
    array set table [activity_table $file]
    if {$instance eq ""} {
        foreach port [get_ports *] {
            set name [plain_name $port]
            if {[info exists table($name)] && [get_property $port direction] eq "input"} {
                sta::set_power_input_port_activity $port {*}$table($name)
            }
        }
        set prefix ""
    } else {
        set prefix "$instance."
    }
    set count 0
    foreach cell [sta::network_leaf_instances] {
        set name [plain_name $cell]
        set inside [string match "u_tile*" $name]
        if {$prefix eq "" ? $inside : ![string match "$prefix*" $name]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $cell] {
            set key [string range [plain_name $pin] [string length $prefix] end]
            if {[info exists table($key)]} {
                sta::set_power_pin_activity $pin {*}$table($key)
                incr count
            }
        }
    }
    puts "activity: $count pins of [expr {$instance eq "" ? "the top" : $instance}] from $file"
    array unset table
}

# ----------------------------------------------------------------------------
# Annotation share
# ----------------------------------------------------------------------------
with_output_to_variable text {report_activity_annotation -report_unannotated}
set annotated 0
set unannotated -1
foreach line [split $text \n] {
    if {[regexp {^(vcd|saif|input)\s+(\d+)$} $line -> kind count]} {
        incr annotated $count
    } elseif {[regexp {^unannotated\s+(\d+)$} $line -> count]} {
        set unannotated $count
    }
}
if {$unannotated < 0} {
    error "power_report: no activity annotation report"
}

# Unannotated pins by block, against each block's leaf pins
set missing [dict create top 0]
foreach tile $tiles {
    dict set missing $tile 0
}
set listing [open $out/unannotated.txt w]
set in_list 0
foreach line [split $text \n] {
    if {$line eq "Unannotated pins:"} {
        set in_list 1
        continue
    }
    if {!$in_list} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    puts $listing $name
    set block top
    regexp {^(u_tile\d)/} $name -> block
    dict incr missing $block
}
close $listing

set pin_counts [dict create top [llength [get_ports *]]]
foreach tile $tiles {
    dict set pin_counts $tile 0
}
foreach cell [sta::network_leaf_instances] {
    set block top
    regexp {^(u_tile\d)/} [get_full_name $cell] -> block
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {![$pin is_pwr_gnd] && [get_property $pin direction] ne "internal"} {
            dict incr pin_counts $block
        }
    }
}

set share [expr {double($annotated) / ($annotated + $unannotated)}]
puts [format "annotation: %d of %d pins (%.2f%%)" $annotated [expr {$annotated + $unannotated}] [expr {100 * $share}]]
set short {}
dict for {block count} $pin_counts {
    set block_share [expr {$count ? 1.0 - double([dict get $missing $block]) / $count : 0.0}]
    puts [format "annotation: %-7s %6d of %6d pins (%.2f%%)" $block [expr {$count - [dict get $missing $block]}] \
              $count [expr {100 * $block_share}]]
    if {$block_share < $min_share} {
        lappend short $block
    }
}
if {$share < $min_share || [llength $short]} {
    error "power_report: activity below [expr {100 * $min_share}]% of pins (blocks: $short)"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Registers are the timer's. The clock network is traced on the netlist by
# power_tables.py, since the SRAM copies above carry the clock on into the
# read data.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"
set totals {}
foreach cell [sta::network_leaf_instances] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match fakeram_* $master]} {
        set group sram
    } elseif {[dict exists $registers $name]} {
        set group register
    } else {
        set group logic
    }
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
    puts $table [join [list [string map {\\ {}} $name] $master $group $internal $switching $leakage] \t]
    if {![dict exists $totals $group]} {
        dict set totals $group 0.0
    }
    dict set totals $group [expr {[dict get $totals $group] + $internal + $switching + $leakage}]
}
close $table
dict for {group total} $totals {
    puts [format "group %-13s %9.3f mW" $group [expr {1e3 * $total}]]
}

# ----------------------------------------------------------------------------
# Connectivity of the top and one tile
# ----------------------------------------------------------------------------
# The tiles share one netlist, so the unit tables take every tile's
# structure from u_tile0.
set table [open $out/pins.tsv w]
puts $table "instance\tpin\tdirection\tnet"
foreach cell [sta::network_leaf_instances] {
    set name [get_full_name $cell]
    if {[string match u_tile* $name] && ![string match u_tile0/* $name]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        puts $table [join [list [string map {\\ {}} $name] [get_property $pin lib_pin_name] \
                               [get_property $pin direction] [string map {\\ {}} [get_full_name [$pin net]]]] \t]
    }
}
close $table

set table [open $out/ports.tsv w]
puts $table "port\tdirection\tnet"
foreach pin [get_pins u_tile0/*] {
    set net [$pin net]
    if {$net ne "NULL"} {
        puts $table [join [list [get_full_name $pin] [get_property $pin direction] [get_full_name $net]] \t]
    }
}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        puts $table [join [list [get_full_name $source] clock [get_full_name $source]] \t]
    }
}
close $table

set table [open $out/run.txt w]
puts $table "annotation $annotated [expr {$annotated + $unannotated}]"
dict for {block count} $pin_counts {
    puts $table "block $block $count [dict get $missing $block]"
}
puts $table "activity $::env(ACTIVITY)"
puts $table "scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : {}}]"
close $table
puts "power_report: done"
