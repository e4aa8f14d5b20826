# ----------------------------------------------------------------------------
# report.tcl  Setup timing, area and flavour mix of a stage
# ----------------------------------------------------------------------------

set prefix $run_dir/$stage

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $prefix.timing.rpt
report_checks -path_delay max -format end -group_path_count 200 > $prefix.ends.rpt
report_design_area > $prefix.area.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set wns  [worst_slack -max]
set tns  [total_negative_slack -max]
set hold [worst_slack -min]

set block  [ord::get_db_block]
set unit   [expr {double([$block getDbUnitsPerMicron])}]
set counts {}
set cells  0
set area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
    dict incr counts $flavour
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area * $unit * $unit / ([$core dx] * double([$core dy]))}]

set lines [list \
    [format "%-12s %10.1f ps" wns $wns] \
    [format "%-12s %10.1f ps" tns $tns] \
    [format "%-12s %10.1f ps" hold $hold] \
    [format "%-12s %10.1f um2" area $area] \
    [format "%-12s %10.1f %%" utilization $utilization] \
    [format "%-12s %10d" cells $cells]]
foreach flavour [lsort [dict keys $counts]] {
    set count [dict get $counts $flavour]
    lappend lines [format "%-12s %10d %6.1f%%" "cells_$flavour" $count [expr {100.0 * $count / $cells}]]
}
set summary [open $prefix.summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
