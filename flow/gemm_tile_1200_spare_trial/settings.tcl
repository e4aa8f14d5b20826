# ----------------------------------------------------------------------------
# settings.tcl  Metal-only change trial on the tape-out tile
# ----------------------------------------------------------------------------

source flow/gemm_tile_1200_spare/settings.tcl

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The list's content is read here, so the stage key follows it. TRIAL_CASE
# names another list of tests/cases for a further trial of the same stage.
if {[info exists ::env(TRIAL_CASE)] && $::env(TRIAL_CASE) ne ""} {
    set metal(changes) $::env(TRIAL_CASE)
} else {
    set metal(changes) tests/cases/spare_trial_tile.txt
}
set change_file    [open $metal(changes)]
set metal(list)    [read $change_file]
close $change_file
