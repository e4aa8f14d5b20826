# ----------------------------------------------------------------------------
# settings.tcl  Metal-only change trial on the tape-out core
# ----------------------------------------------------------------------------

source flow/gemm_core_1200_spare/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The tile and SRAM views are those of the tape-out core's run.
set design(macro_lefs) [list \
    build/gemm_core_1200_spare/tile_views/gemm_tile.lef \
    $kit/lef/fakeram_256x128.lef \
    $kit/lef/fakeram_256x64.lef]
set design(macro_libs) [list \
    build/gemm_core_1200_spare/tile_views/gemm_tile_ss.lib \
    $kit/lib/NLDM/fakeram_256x128.lib \
    $kit/lib/NLDM/fakeram_256x64.lib]
set corners(macro_libs,SS) $design(macro_libs)
set corners(macro_libs,FF) [list \
    build/gemm_core_1200_spare/tile_views/gemm_tile_ff.lib \
    $kit/lib/NLDM/fakeram_256x128.lib \
    $kit/lib/NLDM/fakeram_256x64.lib]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The list's content is read here, so the stage key follows it. TRIAL_CASE
# names another list of tests/cases for a further trial of the same stage.
if {[info exists ::env(TRIAL_CASE)] && $::env(TRIAL_CASE) ne ""} {
    set metal(changes) $::env(TRIAL_CASE)
} else {
    set metal(changes) tests/cases/spare_trial_core.txt
}
set change_file    [open $metal(changes)]
set metal(list)    [read $change_file]
close $change_file
