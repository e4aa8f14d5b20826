# ----------------------------------------------------------------------------
# check_utilization.tcl  Utilization of a level's layout against its target
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=FILE SETTINGS=FILE RUN_DIR=FOLDER LIMIT=PERCENT TOLERANCE=POINTS
#        openroad -no_init -no_splash -exit scripts/check_utilization.tcl
source scripts/read_layout.tcl

# Tiles and SRAMs count with their outlines, so at the tile, which holds
# no macro, this is the standard-cell area alone.
set cell_area  0.0
set cells      0
set macro_area 0.0
set macros     0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[standard_cell $master]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area   [expr {[$core dx] * [$core dy] / $unit / $unit}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells %d, %.1f um2; macros %d, %.1f um2; core %.1f um2" \
    $cells $cell_area $macros $macro_area $core_area]
puts [format "utilization %.2f%% (%s%% within %s points) of %s" $utilization $::env(LIMIT) $::env(TOLERANCE) $::env(CHECK_DEF)]

# Spare cells stand beside the logic and are not part of its utilization.
if {$spare_count} {
    puts [format "spares %d, %.1f um2, %.2f points of utilization beside the logic" \
        $spare_count $spare_area [expr {100.0 * $spare_area / $core_area}]]
}
if {abs($utilization - $::env(LIMIT)) > $::env(TOLERANCE)} {
    error [format "check_utilization: %.2f%% is more than %s points from %s%%" $utilization $::env(TOLERANCE) $::env(LIMIT)]
}
