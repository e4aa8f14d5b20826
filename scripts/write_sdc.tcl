# ----------------------------------------------------------------------------
# write_sdc.tcl  Standalone constraints of a routed level in one mode
# ----------------------------------------------------------------------------

# Usage: SETTINGS=FILE LAYOUT_DB=FILE SPEF=FILE MODE=func|capture|shift
#        SDC=FILE THREADS=N [TILE_VIEWS=FOLDER], run by the layout tool (make views)
source $::env(SETTINGS)
source flow/common/platform.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Routed level at every corner
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the clock's mean
# arrival at all three corners, so the written reference pin serves each.
set all_corners {SS TT FF}
define_corners {*}$all_corners
read_db $::env(LAYOUT_DB)
foreach corner $all_corners {
    foreach lib [platform_libs $corner $design(flavours)] {
        read_liberty -corner $corner $lib
    }
    if {[info exists design(macro_libs)]} {
        read_liberty -corner $corner $::env(TILE_VIEWS)/gemm_tile_[string tolower $corner].lib
        foreach lib $design(macro_libs) {
            if {![string match *gemm_tile* [file tail $lib]]} {
                read_liberty -corner $corner $lib
            }
        }
    }
}
source $::env(VIEWS_SETTINGS)

set ::SIGNOFF_MODE     $::env(MODE)
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
foreach corner $all_corners {
    read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Constraints as applied
# ----------------------------------------------------------------------------
# write_sdc names the first corner's library in every set_driving_cell.
# The name is taken out, so that a session at any corner finds the cell by
# its own name, as the project's constraints do.
write_sdc $::env(SDC)
set file [open $::env(SDC)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set file [open $::env(SDC) w]
puts -nonewline $file $text
close $file
puts "write_sdc: $::env(MODE) mode in $::env(SDC), $count driving cells"
