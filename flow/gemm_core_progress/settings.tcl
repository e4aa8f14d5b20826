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
# The changed nets are routed on M2 to M5, the new clock and scan enable
# loads join nets with no wire on M6 or M7, and every net with wires there
# is held while the router runs, so that M6 and M7 stay as released. New
# cells keep off the held nets' shapes on the pin layers (M1, M2 and the
# vias from them), where the router could not move them to reach a new pin,
# and are padded by a site on each side, since the Gray count's 34 flops
# and their logic, packed unpadded beside the drain's write register, left
# the router 27 violations there (run progress_hold).
set patch(max_displacement) 40
set patch(pin_layers)       {M1 M2}
set patch(padding)          1

# The Gray count, its binary twin and the count reset synchronizer, whose
# release enables the count, sit in the channel between the accumulator
# columns, 50 um south of the drain's write register, which raises the
# pass strobe, and the count's synchronizer and decoder beside the read
# data flops, so that only the Gray word runs the length of the core, under
# the crossing bound. With only the Gray count seeded, beside the drain's
# write register, the count logic settled midway and the next Gray word ran
# 190 um to its flops (17.4 ps of setup slack at SS in the flow); the whole
# count seeded there left the router 1,378 violations, since the drain
# fills 50 to 70% of that part of the channel, against 5% at 250 to 340 um
# (run progress_hold).
set patch(seeds) {
    u_control.u_pass_crossing.pass_gray_q*        {30.0 150.0}
    u_control.u_pass_crossing.pass_binary_q*      {30.0 150.0}
    u_control.u_reset_control.u_count_reset.*     {30.0 150.0}
    u_control.u_pass_crossing.u_pass_sync.*       {u_control.u_ahb_regs.hrdata_q\[0\]*}
    u_control.u_pass_crossing.pass_total_q*       {u_control.u_ahb_regs.hrdata_q\[0\]*}
}
set patch(clock_fanout)     32
set patch(signal_layers)    M2-M5
set patch(route_calls)      3
set patch(clock_layers)     M4-M5
set patch(chains_table)     build/gemm_core/4_1_chains.chains
set patch(sources)          {build/gemm_core_progress/patch.tcl build/gemm_core/4_1_chains.chains}
