# ----------------------------------------------------------------------------
# settings.tcl  Tile settings of the power-recovery build
# ----------------------------------------------------------------------------

source flow/gemm_tile_1200_spare/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The abutment hold budget that the build's sign-off reads: the tile holds
# its south outputs and takes the credit at its north inputs.
set design(abutment_hold) credit
set ::env(ABUTMENT_HOLD)  $design(abutment_hold)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The patched copy of release 1.5, written by make low-power-sources
set synth(sources)     {build/gemm_core_1200_low_power/src/rtl/tile/*.v
                        build/gemm_core_1200_low_power/src/rtl/lib/clock_gate.v}
set synth(include)     {build/gemm_core_1200_low_power/src/rtl}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Smaller leaf buffers and clusters of 48, which together take 0.21 mW
# off the tree at TT against 0.10 mW for the smaller buffers and 0.14 mW
# for the clusters alone (run low_power_tile, measured on a tile that then
# held the zero-operand gates, which split the leaves).
set tree(buffers)      {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# The kit's hold cells are free for hold repair alone, as at the top. With
# buffers only, the 1,287 hold cells of the first build (676 BUFx4 and 611
# BUFx2) drew 0.456 mW of the tile's 8.276 mW in sign-off (run
# low_power_tile).
set tree(hold_cells)   {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set eco(hold_cells)    $tree(hold_cells)
set tree(cluster_size) 48
