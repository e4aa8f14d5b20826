# ----------------------------------------------------------------------------
# settings.tcl  Core settings of the tape-out build
# ----------------------------------------------------------------------------

source flow/gemm_core_1200/settings.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains(tile_table) build/gemm_tile_1200_spare/4_1_chains.chains

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
set spares(gates)       {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L
                         NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
                         XNOR2x1_ASAP7_75t_L}
set spares(ties)        {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spares(flop)        SDFHx1_ASAP7_75t_R
set spares(async_flop)  DFFASRHQNx1_ASAP7_75t_R
set spares(registers)   {SDF* DFF*}
set spares(clocks)      {clk hclk}
set spares(enable)      scan_en

# A grid of 36 um leaves 4 um of the 40 um reach for a point's move to the
# nearest free row span. Points farther from one, over macros, are dropped.
# Clusters are placed so that every register lies within 30 um of one, as
# registers moved by up to 7.5 um in legal placement after insertion in the
# first builds.
set spares(reach)       40
set spares(insert_reach) 30
set spares(pitch)       36
set spares(snap)        4

# Clusters whose registers all lie in reach of others are dropped, while
# 1.5% of the logic at insertion is kept, as the tree and repairs add about
# a fifth to the top's logic (release 1.2's 2,490 um2 placed, 3,037 routed).
set spares(drop_redundant) 1
set spares(min_share)      1.5

# Port handshake and AHB-Lite address-phase flops, whose clusters also hold
# a flop with an asynchronous clear
set spares(async_near)  {u_act_write.act_ready* u_weight_loader.wgt_ready* u_result.res_valid*
                         u_control.u_ahb_regs.data_read_q* u_control.u_ahb_regs.data_write_q*
                         u_control.u_ahb_regs.data_select_q* u_control.u_ahb_regs.hreadyout_q*
                         u_control.u_ahb_regs.hresp_q*}
set spares(async_reach) 40

# Every spare lies within this Manhattan distance of its cluster's center.
set spares(radius)      2.7

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tiles' pins lead the top's registers by the tile's own latency
# (160.9 to 169.1 ps at SS), not the planned 190 ps, so that the top's
# flops stand at the mean arrival of all compute flops. With 190 ps they
# stood some 20 ps after it, which flat timing read as a hold miss of
# 1.0 ps from res_ready to u_result.outstanding[1] (run spare_signoff).
set tree(lead)           165

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# One LVT spare XOR at 43 um behind an RVT x1 driver (136.1 ps) and the
# largest gap of a swapped cell's slack to sign-off's (44.3 ps in the first
# tape-out build, on a job crossing's bound, run spare_signoff), rounded up
set recover(setup_margin) 181
set recover(reserve)      136.1
set recover(hold_margin)  $tree(hold_margin)

# ----------------------------------------------------------------------------
# Bus input hold
# ----------------------------------------------------------------------------
# Delay cells next to the AHB-Lite input ports hold each input at least 20 ps
# after the hclk edge at the pin at FF, above release 1.1's best input
# (18.4 ps). Release 1.0's repair padded these inputs against crosstalk that
# sign-off does not count, and the grade's repair, timing as sign-off does,
# had no reason to.
set bus_hold(ports)  {hsel haddr* htrans* hwrite hsize* hwdata* hready}
set bus_hold(clock)  hclk
set bus_hold(corner) FF
set bus_hold(target) 20
set bus_hold(chain)  6
set bus_hold(cells)  {{30 HB4xp67_ASAP7_75t_R} {18 HB3xp67_ASAP7_75t_R} {10 HB2xp67_ASAP7_75t_R}
                      {0 HB1xp67_ASAP7_75t_R}}
