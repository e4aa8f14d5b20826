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

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
# New cells go into free sites near their nets, every released cell locked.
# The changed nets get global routes on M2 to M5, and the new clock and scan
# enable loads join nets with no wire on M6 or M7, so that the grid and the
# keep-out crossings there stay as released.
set patch(max_displacement) 40

# The Gray count sits beside the drain's write register, which raises the
# pass strobe, and its synchronizer and decoder beside the read data flops,
# so that only the Gray word runs the length of the core, under the
# crossing bound.
set patch(seeds) {
    u_control.u_pass_crossing.pass_gray_q*        {u_drain.write_valid*}
    u_control.u_pass_crossing.u_pass_sync.*       {u_control.u_ahb_regs.hrdata_q\[0\]*}
    u_control.u_pass_crossing.pass_total_q*       {u_control.u_ahb_regs.hrdata_q\[0\]*}
}
set patch(clock_fanout)     32
set patch(signal_layers)    M2-M5
set patch(route_calls)      3
set patch(clock_layers)     M4-M5
set patch(chains_table)     build/gemm_core/4_1_chains.chains
set patch(sources)          {build/gemm_core_progress/patch.tcl build/gemm_core/4_1_chains.chains}
