# ----------------------------------------------------------------------------
# power_tree.tcl  Clock network power and timing of a tree stage
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl
set_thread_count $::env(THREADS)
set label $::env(LABEL)

proc hook {name} {
    set file $::env(HOOKS)/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

foreach file [list $::env(TREE_DB) $::env(ACTIVITY)] {
    if {![file exists $file]} {
        error "power_tree: no $file"
    }
}

# ----------------------------------------------------------------------------
# Design at three corners
# ----------------------------------------------------------------------------
define_corners SS TT FF
read_db $::env(TREE_DB)
foreach corner {SS TT FF} {
    foreach lib [platform_libs $corner $design(flavours)] {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Constraints and wires as the tree stage leaves them
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
source $platform(rc)
set_routing_layers -signal $design(signal_layers) -clock $design(clock_layers)
hook setup
set_wire_rc -clock -layer $tree(wire_layer)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Pins off the clock network take sign-off's activity where their names are
# found there, the clock gates' enables among them. The clock network is
# left to the SDC's clock, which each gate passes on by its enable. The
# values are given per clock period (2 for the clock), so no time unit
# enters.
set activity_file [open $::env(ACTIVITY)]
while {[gets $activity_file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
        set activity([string map {\\ {}} $name]) [list $density $duty]
    }
}
close $activity_file
set clock_density [lindex $activity(clk) 0]

proc activity_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}

set matched 0
set missed  0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin clocks] ne ""} {
        continue
    }
    set name [activity_name $pin]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -activity [expr {2.0 * $density / $clock_density}] -duty $duty
        incr matched
    } else {
        incr missed
    }
}
foreach port [get_ports *] {
    set name [activity_name $port]
    if {$name ne "clk" && [info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -activity [expr {2.0 * $density / $clock_density}] -duty $duty
    }
}
puts [format "power_tree: %d data pins from sign-off's activity, %d without a match" $matched $missed]

# Gated clocks against the workload's
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    set pin   [get_pins [get_full_name $gate]/GCLK]
    set name  [activity_name $pin]
    set here  [lindex [get_property $pin activity] 0]
    set there [expr {[info exists activity($name)] ? [lindex $activity($name) 0] : "none"}]
    puts [format "gate %-32s GCLK %10.4g /s, workload %s /s" [get_full_name $gate] $here $there]
}

# ----------------------------------------------------------------------------
# Power by group at TT
# ----------------------------------------------------------------------------
# The groups are sign-off's: the registers, the cells that drive a clock
# (buffers, gates and the root delay), and the rest.
set scene [sta::find_scene TT]
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
foreach group {clock sequential combinational} {
    foreach part {internal switching leakage} {
        set power($group,$part) 0.0
    }
}
set buffers {}
set gates   0
set leaves  0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $registers $name]} {
        set group sequential
    } else {
        set group combinational
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[get_property $pin clocks] ne ""} {
                set group clock
            }
        }
    }
    if {$group eq "clock"} {
        if {[string match ICG* $master]} {
            incr gates
        } else {
            dict incr buffers $master
            set sinks [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
            foreach sink $sinks {
                if {[dict exists $registers [get_full_name [get_cells -of_objects $sink]]]} {
                    incr leaves
                    break
                }
            }
        }
    }
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set power($group,internal)  [expr {$power($group,internal) + $internal}]
    set power($group,switching) [expr {$power($group,switching) + $switching}]
    set power($group,leakage)   [expr {$power($group,leakage) + $leakage}]
}
foreach group {clock sequential combinational} {
    set power($group) [expr {$power($group,internal) + $power($group,switching) + $power($group,leakage)}]
    puts [format "power %-14s internal %7.4f  switching %7.4f  leakage %7.4f  total %7.4f mW" $group \
        [expr {1e3 * $power($group,internal)}] [expr {1e3 * $power($group,switching)}] \
        [expr {1e3 * $power($group,leakage)}] [expr {1e3 * $power($group)}]]
}
set buffer_count 0
foreach master [lsort [dict keys $buffers]] {
    puts [format "buffer %-24s %5d" $master [dict get $buffers $master]]
    incr buffer_count [dict get $buffers $master]
}

# ----------------------------------------------------------------------------
# Latency, skew and slack at SS and FF
# ----------------------------------------------------------------------------
foreach corner {SS FF} {
    with_output_to_variable text {report_clock_latency -clock clk -corner $corner -digits 1}
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> low($corner) high($corner) skew($corner)]} {
        error "power_tree: no latency at $corner"
    }
    set setup($corner) [worst_slack -max -corner $corner]
    set hold($corner)  [worst_slack -min -corner $corner]
}

# ----------------------------------------------------------------------------
# Hold cells and area of the stage
# ----------------------------------------------------------------------------
set hold_cells 0
set area 0.0
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}

# ----------------------------------------------------------------------------
# Row of the trial table
# ----------------------------------------------------------------------------
set row [format "%-14s %6.3f %6.3f %6.3f %6.3f %4d %4d %4d %6.1f %6.1f %5.1f %5.1f %6.1f %6.1f %6.1f %6.1f %5d %7.1f" \
    $label [expr {1e3 * $power(clock,internal)}] [expr {1e3 * $power(clock,switching)}] \
    [expr {1e3 * $power(clock)}] [expr {1e3 * $power(sequential)}] $buffer_count $leaves $gates \
    $low(SS) $high(SS) $skew(SS) $skew(FF) $setup(SS) $hold(SS) $setup(FF) $hold(FF) $hold_cells $area]
puts "tree_row $row"
set out [open $::env(REPORT) w]
puts $out $row
close $out
