# ----------------------------------------------------------------------------
# settings.tcl  Tile settings of the tape-out build
# ----------------------------------------------------------------------------

source flow/gemm_tile_1200/settings.tcl

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
# Two inverters, since inverters are the most common cell, and one of each
# other gate, in LVT, which the recovery margin assumes
set spares(gates)       {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L
                         NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
                         XNOR2x1_ASAP7_75t_L}
set spares(ties)        {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spares(flop)        SDFHx1_ASAP7_75t_R
set spares(async_flop)  DFFASRHQNx1_ASAP7_75t_R
set spares(registers)   {SDF* DFF*}
set spares(clocks)      {clk}
set spares(enable)      scan_en

# A 6 x 3 grid over the 81.4 x 40.8 um core puts every point within 13.6 um
# of a grid point, which leaves 1.4 um for the registers' moves in legal
# placement after insertion (0.5 um in the first build).
set spares(reach)       15
set spares(insert_reach) 15
set spares(grid)        {6 3}
set spares(snap)        1.4

# The grid is kept whole, as every cluster is needed for the share.
set spares(drop_redundant) 0
set spares(min_share)      1.0

# The tile holds no handshake or address-phase flop.
set spares(async_near)  {}
set spares(async_reach) 40

# Every spare lies within this Manhattan distance of its cluster's center.
set spares(radius)      2.7

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# One LVT spare XOR at 18 um behind an RVT x1 driver (76.0 ps) and the
# largest gap of a swapped cell's slack to sign-off's (15.6 ps in the first
# tape-out build, run spare_signoff), rounded up
set recover(setup_margin) 92
set recover(reserve)      76.0
set recover(hold_margin)  $tree(hold_margin)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree of the first tape-out builds read 143.6 to 151.6 ps at SS, below
# the tile's window of 150 to 230 ps (run spare_signoff), so a buffer
# between clk and the tree's root adds to every flop's latency.
set tree(root_delay) {clk BUFx6f_ASAP7_75t_L}
