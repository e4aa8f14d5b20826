# ----------------------------------------------------------------------------
# settings.tcl  Settings of the release 1.1 ECO on the routed core
# ----------------------------------------------------------------------------

# The ECO keeps every setting of the released core and reads the patched
# copy of the RTL. The tile's views are those of the released core's run.
source flow/gemm_core/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design(macro_lefs) [list \
    build/gemm_core/tile_views/gemm_tile.lef \
    $kit/lef/fakeram_256x128.lef \
    $kit/lef/fakeram_256x64.lef]
set design(macro_libs) [list \
    build/gemm_core/tile_views/gemm_tile_ss.lib \
    $kit/lib/NLDM/fakeram_256x128.lib \
    $kit/lib/NLDM/fakeram_256x64.lib]
set corners(macro_libs,SS) $design(macro_libs)
set corners(macro_libs,FF) [list \
    build/gemm_core/tile_views/gemm_tile_ff.lib \
    $kit/lib/NLDM/fakeram_256x128.lib \
    $kit/lib/NLDM/fakeram_256x64.lib]

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
set synth(sources)     {build/gemm_core_progress/src/rtl/core/*.v build/gemm_core_progress/src/rtl/lib/*.v}
set synth(include)     {build/gemm_core_progress/src/rtl}
