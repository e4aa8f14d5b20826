# ----------------------------------------------------------------------------
# power_whatif.tcl  Power what-ifs on a signed-off layout
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
source flow/common/platform.tcl
source scripts/parasitics.tcl
set run    $::env(SIGNOFF_RUN)
set level  $::env(LEVEL)
set floor  $::env(SLACK_FLOOR)
set out    [open $::env(TABLE) w]

foreach file [list $run/layout/final.v $run/activity/activity.tcl \
                  $run/parasitics/SS.spef $run/parasitics/TT.spef $run/parasitics/FF.spef] {
    if {![file exists $file]} {
        error "power_whatif: no $file"
    }
}

proc line {text} {
    global out
    puts $out $text
    puts $text
}

proc mw {watts} {
    format %.4f [expr {1e3 * $watts}]
}

# ----------------------------------------------------------------------------
# Design at three corners, as sign-off extracted it
# ----------------------------------------------------------------------------
# The hardened tile's view at TT sits beside those of SS and FF.
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [platform_libs $corner $design(flavours)] {
        read_liberty -corner $corner $lib
    }
}
if {[info exists design(macro_libs)]} {
    foreach corner {SS TT FF} {
        if {$corner eq "TT"} {
            set libs [string map {_ss.lib _tt.lib} $design(macro_libs)]
        } else {
            set libs $corners(macro_libs,$corner)
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}
read_verilog $run/layout/final.v
link_design $design(top)

# The SPEF is read with its own hierarchy divider, as sign-off's power run
# reads it, and the network's divider is put back afterwards.
foreach corner {SS TT FF} {
    set spef $run/parasitics/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}
require_parasitics power_whatif

# Sign-off's power run defines no clock and takes loads and drivers from
# its own port file, so the power what-ifs do the same. With a clock
# defined, the timer would give the pins of an ungated clock the clock's
# activity, whatever is set on them. The constraints are read for the
# slower cells alone, after the power what-ifs.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
set_cmd_units -time ps -capacitance fF -resistance kOhm

# Sign-off's activity of the workload on every pin
namespace eval ::so {}
source $run/activity/activity.tcl
set scene [sta::find_scene TT]

proc cells_power {cells} {
    global scene
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    return $total
}

# Fill and tap cells draw nothing, and the top holds about a million.
set live_cells [get_cells -hierarchical * -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL* && ref_name !~ DECAP*"]

proc design_power {} {
    cells_power $::live_cells
}

proc timing {} {
    format "setup SS %6.1f ps, hold FF %5.1f ps" [worst_slack -max -corner SS] [worst_slack -min -corner FF]
}

proc area {cells} {
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [get_property [get_property $cell liberty_cell] area]}]
    }
    return $total
}

# Activity of a pin in sign-off's workload, density per second and duty
proc workload {name} {
    set key [string map {\\ {} / .} $name]
    if {![info exists ::so::activity($key)]} {
        error "power_whatif: no activity of $name"
    }
    return $::so::activity($key)
}

set clock_density [lindex [workload clk] 0]

# ----------------------------------------------------------------------------
# Groups of the sign-off report
# ----------------------------------------------------------------------------
# Sign-off's clock run lists the registers and the cells that drive a
# clock.
set register_names {}
set clock_names {}
set groups_file [open $run/power/clocks.log]
while {[gets $groups_file text] >= 0} {
    if {[regexp {^GROUP (sequential|clock) (\S+)$} $text -> kind name]} {
        dict set ${kind}_names $name 1
    }
}
close $groups_file
set register_names $sequential_names

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}
set clock_cells {}
set clock_power {}
set other_cells {}
set macro_cells {}
set flops {}
foreach cell $live_cells {
    set master [get_property $cell ref_name]
    if {$master eq "gemm_tile" || [string match fakeram_* $master]} {
        lappend macro_cells $cell
        continue
    }
    set name [plain $cell]
    if {[dict exists $register_names $name]} {
        lappend flops $cell
        continue
    }
    if {[dict exists $clock_names $name]} {
        lappend clock_cells $cell
    } else {
        lappend other_cells $cell
    }
}

set base_power [design_power]

set registers $flops

line "power_whatif $level: sign-off run $run, activity of test=workload, TT"
line ""
line "== Baseline"
line [format "%-36s %8s mW" total [mw $base_power]]
line [format "%-36s %8s mW  %5d cells" clock [mw [cells_power $clock_cells]] [llength $clock_cells]]
line [format "%-36s %8s mW  %5d cells" sequential [mw [cells_power $flops]] [llength $flops]]
line [format "%-36s %8s mW  %5d cells" combinational [mw [cells_power $other_cells]] [llength $other_cells]]
line [format "%-36s %8s mW  %5d cells" "macros (Liberty views)" [mw [cells_power $macro_cells]] [llength $macro_cells]]

# Clock cells by master
set masters {}
foreach cell $clock_cells {
    set master [get_property $cell ref_name]
    dict incr masters $master
    dict set clock_power $master [expr {([dict exists $clock_power $master] ? [dict get $clock_power $master] : 0.0)
        + [cells_power [list $cell]]}]
}
foreach master [lsort [dict keys $masters]] {
    line [format "%-36s %8s mW  %5d cells" "  $master" [mw [dict get $clock_power $master]] [dict get $masters $master]]
}

# ----------------------------------------------------------------------------
# Register groups and their clock gating
# ----------------------------------------------------------------------------
# A group's name is its register name without bit index and without the
# row and column of a PE or the pair of a decoder. For each group: clock
# edges per cycle at its CLK pins, data changes per bit and cycle at QN,
# and its power. A gate with an enable share E would scale the clock pins'
# density by E over today's share, and with it the leaf buffers that drive
# the group alone.
proc group_name {cell} {
    set name [get_full_name $cell]
    regsub {\[\d+\]\$_.*$} $name {} name
    regsub {\$_.*$} $name {} name
    regsub -all {g_row\[\d+\]\.g_col\[\d+\]\.} $name {} name
    regsub -all {g_pair\[\d+\]\.} $name {} name
    regsub {^spare_\d+_} $name {spare_} name
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit] && $::design(top) ne "gemm_tile"} {
        return $unit
    }
    return $name
}

set groups {}
foreach cell $registers {
    if {[get_property $cell ref_name] eq "gemm_tile" || [string match fakeram_* [get_property $cell ref_name]]} {
        continue
    }
    dict lappend groups [group_name $cell] $cell
}

line ""
line "== Register groups"
line [format "%-36s %5s %8s %8s %8s %8s" group flops edges changes most mW]
set rows {}
foreach group [dict keys $groups] {
    set cells [dict get $groups $group]
    set edges 0.0
    set changes 0.0
    set most 0.0
    set power [cells_power $cells]
    foreach cell $cells {
        set name [get_full_name $cell]
        set edges [expr {$edges + [lindex [workload $name/CLK] 0] / $clock_density}]
        if {![catch {workload $name/QN} data]} {
            set rate [expr {2.0 * [lindex $data 0] / $clock_density}]
            set changes [expr {$changes + $rate}]
            set most [expr {max($most, $rate)}]
        }
    }
    set count [llength $cells]
    lappend rows [list $group $count [expr {$edges / $count}] [expr {$changes / $count}] $power $most]
}
foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row group count edges changes power most
    line [format "%-36s %5d %8.3f %8.4f %8.4f %8s" $group $count $edges $changes $most [mw $power]]
}

# Clock pins and sole leaf buffers of a set of registers, scaled by a factor
proc scale_clock {cells factor} {
    set names {}
    foreach cell $cells {
        dict set names [get_full_name $cell] 1
    }
    set pins {}
    foreach cell $cells {
        lappend pins [get_pins [get_full_name $cell]/CLK]
    }
    set leaves {}
    foreach pin $pins {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set buffer [get_cells -of_objects $driver]
        if {[dict exists $leaves [get_full_name $buffer]]} {
            continue
        }
        set sole 1
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {![dict exists $names [get_full_name [get_cells -of_objects $load]]]} {
                set sole 0
            }
        }
        if {$sole && ![string match ICG* [get_property $buffer ref_name]]} {
            dict set leaves [get_full_name $buffer] 1
            foreach buffer_pin [get_pins -of_objects $buffer] {
                lappend pins $buffer_pin
            }
        }
    }
    foreach pin $pins {
        lassign [workload [get_full_name $pin]] density duty
        sta::set_power_pin_activity $pin [expr {$density * $factor}] $duty
    }
    return [dict size $leaves]
}

proc restore_clock {cells} {
    foreach cell $cells {
        set pin [get_pins [get_full_name $cell]/CLK]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        foreach other [concat [list $pin] [get_pins -of_objects $driver]] {
            lassign [workload [get_full_name $other]] density duty
            sta::set_power_pin_activity $other $density $duty
        }
    }
}

# Groups whose bits change in fewer than one cycle in ten while clocked.
# A gate can open no less often than its busiest bit changes, so the
# clock pins are scaled to that bit's share (most / edges), which bounds
# the saving from above.
line ""
line "== Clock gating what-ifs"
foreach row $rows {
    lassign $row group count edges changes power most
    if {$edges > 0.05 && $changes < 0.1 * $edges && ![string match spare_* $group]} {
        set cells [dict get $groups $group]
        set factor [expr {$most / $edges}]
        set leaves [scale_clock $cells $factor]
        set saving [expr {$base_power - [design_power]}]
        restore_clock $cells
        line [format "%-36s enable share %5.3f, %3d sole leaves, saves at most %8s mW" $group $factor $leaves [mw $saving]]
    }
}

# The product registers of the PEs, whose operands are zero for a share
# of the cycles
if {$design(top) eq "gemm_tile"} {

    # Zero operands: the activation mantissa of a row is zero when all four
    # bits of its decoder flops are low, and a PE's weight likewise. The
    # bits are taken as independent, from their duty at QN.
    set pe_products {}
    foreach cell $registers {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[regexp {^(g_row\[\d\]\.g_col\[\d+\]\.u_pe)\.product\[} $name -> prefix]} {
            dict lappend pe_products $prefix $cell
        }
    }
    set zero_total 0.0
    set saving_total 0.0
    set product_total 0.0
    set multiplier_total 0.0
    set pes 0
    dict for {prefix products} $pe_products {
        regexp {^g_row\[(\d)\]} $prefix -> row
        set pair [expr {$row / 2}]
        set half [expr {$row % 2 ? "odd" : "even"}]
        set act_zero 1.0
        set weight_zero 1.0
        for {set bit 0} {$bit < 4} {incr bit} {
            set act_zero [expr {$act_zero * [lindex [workload "g_pair\[$pair\].u_decoder.${half}_mantissa\[$bit\]\$_DFF_P_/QN"] 1]}]
            set weight_zero [expr {$weight_zero * [lindex [workload "$prefix.weight_mantissa\[$bit\]\$_DFF_P_/QN"] 1]}]
        }
        set zero [expr {1.0 - (1.0 - $act_zero) * (1.0 - $weight_zero)}]
        set cone {}
        foreach cell [get_fanin -flat -only_cells -to [get_pins -of_objects $products -filter "lib_pin_name == D"]] {
            set name [string map {\\ {}} [get_full_name $cell]]
            if {[string first "$prefix." $name] == 0 && ![dict exists $register_names [plain $cell]]} {
                lappend cone $cell
            }
        }
        set product_power [cells_power $products]
        set multiplier_power [cells_power $cone]
        set zero_total [expr {$zero_total + $zero}]
        set product_total [expr {$product_total + $product_power}]
        set multiplier_total [expr {$multiplier_total + $multiplier_power}]
        set saving_total [expr {$saving_total + $zero * ($product_power + $multiplier_power)}]
        incr pes
    }
    line [format "%-36s %5d PEs, zero share %.3f (mean)" "zero operands" $pes [expr {$zero_total / $pes}]]
    line [format "%-36s %8s mW" "product registers" [mw $product_total]]
    line [format "%-36s %8s mW" "multiplier cones" [mw $multiplier_total]]
    line [format "%-36s %8s mW" "zero share of both" [mw $saving_total]]
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# The SRAM's Liberty charges every clock edge, whatever ce_in is. A gate
# in front of the clock pin, enabled by ce_in, leaves the edges of the
# share of cycles in which ce_in is high.
set srams [get_cells -quiet -hierarchical * -filter "ref_name =~ fakeram_*"]
if {[llength $srams]} {
    line ""
    line "== SRAM clock gating"
    line [format "%-36s %8s %8s %8s" SRAM access mW saves]
    set sram_total 0.0
    set sram_saving 0.0
    foreach sram $srams {
        set name [get_full_name $sram]
        set share [lindex [workload $name/ce_in] 1]
        set power [cells_power [list $sram]]
        set clock_pin [get_pins $name/clk]
        lassign [workload $name/clk] density duty
        sta::set_power_pin_activity $clock_pin [expr {$density * $share}] $duty
        set gated [cells_power [list $sram]]
        sta::set_power_pin_activity $clock_pin $density $duty
        set sram_total [expr {$sram_total + $power}]
        set sram_saving [expr {$sram_saving + $power - $gated}]
        line [format "%-36s %8.3f %8s %8s" $name $share [mw $power] [mw [expr {$power - $gated}]]]
    }
    line [format "%-36s %8s %8s %8s" all "" [mw $sram_total] [mw $sram_saving]]
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
# The repairs name their hold buffers hold*, and the kit's delay cells are
# HB*. Each is traced forward through further hold cells to the pin that
# it pads.
set hold_cells {}
set hold_names {}
foreach cell [concat [get_cells -quiet hold*] [get_cells -quiet -hierarchical * -filter "ref_name =~ HB*"]] {
    if {![dict exists $hold_names [get_full_name $cell]]} {
        dict set hold_names [get_full_name $cell] 1
        lappend hold_cells $cell
    }
}
set kinds {}
foreach cell $hold_cells {
    set ends {}
    set owners {}
    set front [list $cell]
    for {set depth 0} {$depth < 20 && [llength $front]} {incr depth} {
        set next {}
        foreach step $front {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $step -filter "direction == output"]] -filter "direction == input"] {
                set owner [get_cells -of_objects $load]
                if {[dict exists $hold_names [get_full_name $owner]]} {
                    lappend next $owner
                } else {
                    lappend ends [get_property $load lib_pin_name]
                    lappend owners $owner
                }
            }
        }
        set front $next
    }
    if {"SI" in $ends} {
        dict lappend kinds "scan inputs" $cell
    } elseif {[llength $owners]} {
        set owner [lindex $owners 0]
        if {[dict exists $register_names [plain $owner]]} {
            dict lappend kinds "D of [group_name $owner]" $cell
        } else {
            dict lappend kinds "[get_property $owner ref_name] inputs" $cell
        }
    } else {
        dict lappend kinds "no load" $cell
    }
}
line ""
line "== Hold cells"
line [format "%-36s %5d cells %8.2f um2 %8s mW" all [llength $hold_cells] [area $hold_cells] [mw [cells_power $hold_cells]]]
foreach kind [dict keys $kinds] {
    set cells [dict get $kinds $kind]
    line [format "%-36s %5d cells %8.2f um2 %8s mW" "  $kind" [llength $cells] [area $cells] [mw [cells_power $cells]]]
}
set masters {}
foreach cell $hold_cells {
    dict incr masters [get_property $cell ref_name]
}
foreach master [lsort [dict keys $masters]] {
    line [format "%-36s %5d" "  $master" [dict get $masters $master]]
}

# ----------------------------------------------------------------------------
# Slower cells on paths with room
# ----------------------------------------------------------------------------
# Every logic cell off the clock network whose worst setup slack, over
# all corners, exceeds the floor is swapped on the loaded design alone:
# one step up in threshold (SLVT to LVT, LVT to RVT) in one trial, one
# drive strength down (within the level's usable cells) in the other. The
# database keeps its cells.
proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc usable {name} {
    foreach pattern $::design(dont_use) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc higher_vt {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} next]} {
        return $next
    }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} next]} {
        return $next
    }
    return ""
}

# Next drive down of the same function, by the number after x
proc smaller_drive {master} {
    if {![regexp {^(.*)x(\d+)(f?)(_ASAP7_75t_.*)$} $master -> base drive suffix flavour]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib_cell [get_lib_cells -quiet "*/${base}x*${flavour}"] {
        set name [get_name $lib_cell]
        if {![regexp "^[string map {[ \\[ ] \\]} $base]x(\\d+)(f?)$flavour\$" $name -> other]} {
            continue
        }
        if {$other < $drive && $other > $best_drive && [usable $name]} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

set ::SIGNOFF_MODE     func
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
set base_power [design_power]
set base_timing [timing]
line [format "%-36s %8s mW, %s" "with the SDC's clocks" [mw $base_power] $base_timing]

set candidates {}
foreach cell $other_cells {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match TIE* $master] || [string match fakeram_* $master]
        || $master eq "gemm_tile" || [dict exists $hold_names [get_full_name $cell]]} {
        continue
    }
    set slack [cell_slack $cell]
    if {$slack > $floor && $slack < 1e29} {
        lappend candidates $cell
    }
}

line ""
line "== Slower cells on paths with more than $floor ps setup slack"
line [format "%-36s %5d cells" candidates [llength $candidates]]
foreach swap {higher_vt smaller_drive} {
    set swapped {}
    foreach cell $candidates {
        set master [get_property $cell ref_name]
        set next [$swap $master]
        if {$next ne "" && [get_lib_cells -quiet */$next] ne ""} {
            lappend swapped [list $cell $master]
            replace_cell $cell [lindex [get_lib_cells */$next] 0]
        }
    }
    set power [design_power]
    set after [timing]
    set leakage 0.0
    foreach cell $live_cells {
        set leakage [expr {$leakage + [lindex [sta::instance_power $cell $scene] 2]}]
    }
    line [format "%-36s %5d swapped, saves %8s mW, %s (before: %s)" $swap [llength $swapped] \
        [mw [expr {$base_power - $power}]] $after $base_timing]
    line [format "%-36s leakage after %8s mW" "" [mw $leakage]]
    foreach pair $swapped {
        lassign $pair cell master
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
}
line [format "%-36s %8s mW, %s" "restored" [mw [design_power]] [timing]]

close $out
