# ----------------------------------------------------------------------------
# settings.tcl  Release 1.4: metal-only change on the tape-out core
# ----------------------------------------------------------------------------

# The change keeps every setting of the tape-out core and reads the patched
# copy of the RTL. The tile's views are those of the tape-out core's run.
source flow/gemm_core_1200_spare/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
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
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# Release 1.1's patches and then release 1.4's, on a copy of the frozen RTL
set synth(sources)     {build/gemm_core_1200_metal/src/rtl/core/*.v build/gemm_core_1200_metal/src/rtl/lib/*.v}
set synth(include)     {build/gemm_core_1200_metal/src/rtl}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The list's content is read here, so the stage key follows it.
set metal(changes) tests/cases/metal_1_4.txt
set change_file    [open $metal(changes)]
set metal(list)    [read $change_file]
close $change_file
