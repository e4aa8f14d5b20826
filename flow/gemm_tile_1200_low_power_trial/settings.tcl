# ----------------------------------------------------------------------------
# settings.tcl  Metal-only change trial on the power-recovery tile
# ----------------------------------------------------------------------------

source flow/gemm_tile_1200_low_power/settings.tcl

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The list's content is read here, so the stage key follows it. TRIAL_CASE
# names another list of tests/cases for a further trial of the same stage.
if {[info exists ::env(TRIAL_CASE)] && $::env(TRIAL_CASE) ne ""} {
    set metal(changes) $::env(TRIAL_CASE)
} else {
    set metal(changes) tests/cases/low_power_trial_tile.txt
}
set change_file    [open $metal(changes)]
set metal(list)    [read $change_file]
close $change_file
