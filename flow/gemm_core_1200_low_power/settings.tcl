# ----------------------------------------------------------------------------
# settings.tcl  Core settings of the power-recovery build
# ----------------------------------------------------------------------------

source flow/gemm_core_1200_spare/settings.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The patched copy of release 1.5, written by make low-power-sources
set synth(sources)     {build/gemm_core_1200_low_power/src/rtl/core/*.v
                        build/gemm_core_1200_low_power/src/rtl/lib/*.v}
set synth(include)     {build/gemm_core_1200_low_power/src/rtl}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains(tile_table) build/gemm_tile_1200_low_power/4_1_chains.chains

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The power-recovery tile's own tree is 33 to 36 ps longer at SS than the
# tape-out tile's (clock tree paths of the views), so its pins lead the
# top's registers by that much more.
set tree(lead)           200

# Register tree leaves sized to the slew aim, as the power-recovery tile's.
# In place of 264 BUFx12f and 39 BUFx16f the tree took 58 BUFx12f, 187 BUFx8
# and 56 BUFx6f, for 44.2 ps of sign-off's setup at SS (79.7 to 35.5 ps) and
# 1.8 ps of its hold at FF (9.7 to 7.9 ps).
set tree(buffers)        {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# Each SRAM's clock gate takes the place of the tape-out core's SRAM clock
# buffer beside the nearest leaf, sized up to drive the way to the macro
# pin. Hung on the leaf's input net, the gated pins came 9 to 59 ps after
# the registers around them at FF and took 618 hold cells at the tree
# stage. Two nets above the leaf they stand within 41 ps of the registers
# at SS and FF, and took 204.
set tree(sram_gate)      ICGx4_ASAP7_75t_R
set tree(sram_levels)    2

# The SRAMs with most hold cells a level higher still. Their pins then lead
# the registers by 21 to 35 ps at FF at the tree stage, and the routed core
# on the tape-out tile's views kept 77 hold cells at the SRAM inputs against
# 279, and 450 in the tape-out core. Their read data gained the same on
# setup, and their gate enables keep over 140 ps at SS.
set tree(sram_levels,u_acc_a0)   3
set tree(sram_levels,u_acc_b0)   3
set tree(sram_levels,u_act_buf1) 3

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# The SRAM clock gates' enables
lappend trial(path_classes) \
    {sram_gates {-to u_*.u_clock_gate.*/ENA}}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The reset bound ignores clock latency, so the reset arcs are written from
# ideal clocks and the read-back times both reset ports (run reset_views).
set views(reset_arcs) ideal

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Port registers later than the mean by more than this at the tree stage
# hang one tree level higher on a buffer of their own (tree stage, port
# registers lifted).
set tree(port_late)      12
set tree(port_buffer)    BUFx6f_ASAP7_75t_R
