# ----------------------------------------------------------------------------
# floorplan.tcl  Die, core, rows, tracks and taps from the cell area
# ----------------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/scan_rules.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell area with the scan flops in place
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [scan_twin $inst]
    if {$master eq ""} {
        set master [$inst getMaster]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $platform(site)]] ne "NULL"} {
        break
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# A level that takes the place of a released one keeps its rows and sites.
if {[info exists floorplan(outline)]} {
    lassign $floorplan(outline) rows sites
} else {
    set core_area [expr {$cell_area * 100.0 / $floorplan(utilization)}]
    set rows      [expr {round(sqrt($core_area * $floorplan(aspect)) / $row_height)}]
    set sites     [expr {round($core_area / ($rows * $row_height) / $site_width)}]
}
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

lassign $floorplan(margin) bottom top left right
set die_width   [expr {$left + $core_width + $right}]
set die_height  [expr {$bottom + $core_height + $top}]

initialize_floorplan -site $platform(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]

puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $rows $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks and taps
# ----------------------------------------------------------------------------
source $platform(tracks)

tapcell -distance $floorplan(tap_distance) \
    -tapcell_master $floorplan(tap_cell) \
    -endcap_master $floorplan(tap_cell)

save_stage
