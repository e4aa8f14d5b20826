# ----------------------------------------------------------------------------
# check_channels.tcl  Widest channel between adjacent tiles of the top
# ----------------------------------------------------------------------------

# Usage: CHECK_DEF=FILE SETTINGS=FILE RUN_DIR=FOLDER LIMIT=MICRONS
#        openroad -no_init -no_splash -exit scripts/check_channels.tcl
source scripts/read_layout.tcl

# Tiles from south to north; order, orientation and column are held by
# check_floorplan.tcl.
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gemm_tile"} {
        lappend column [list [$inst getName] [[$inst getBBox] yMin] [$inst getBBox]]
    }
}
if {[llength $column] < 2} {
    error "check_channels: [llength $column] tiles in $::env(CHECK_DEF)"
}

set widest ""
set below  ""
foreach entry [lsort -integer -index 1 $column] {
    lassign $entry name - box
    if {$below ne ""} {
        lassign $below below_name below_box
        if {[$box xMin] >= [$below_box xMax] || [$box xMax] <= [$below_box xMin]} {
            error "check_channels: $name does not stand above $below_name"
        }
        set channel [expr {([$box yMin] - [$below_box yMax]) / $unit}]
        puts [format "channel %-8s %-8s %7.3f um" $below_name $name $channel]
        if {$channel < 0} {
            error [format "check_channels: %s overlaps %s by %.3f um" $name $below_name [expr {-$channel}]]
        }
        if {$widest eq "" || $channel > [lindex $widest 0]} {
            set widest [list $channel $below_name $name]
        }
    }
    set below [list $name $box]
}

lassign $widest channel lower upper
puts [format "widest channel %.3f um (at most %s um) between %s and %s" $channel $::env(LIMIT) $lower $upper]
if {$channel > $::env(LIMIT)} {
    error [format "check_channels: %.3f um exceeds %s um" $channel $::env(LIMIT)]
}
