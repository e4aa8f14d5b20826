Port Budgets
============

Every port delay of the core and of the tile counts from the mean clock
arrival at the registers, so a budget is the part of the period that lies
outside the level. All figures are in ps at the slow corner, in func mode,
unless a table says otherwise. The clk period P is 941 ps and its setup
uncertainty U is 28 ps. Every input is driven by a BUFx4_ASAP7_75t_R and
every output carries 5 fF.

1 Core ports
------------

The core's budgets are the specification's, as the following table lists
them. In capture and shift every port takes 40% of the 5.0 ns period.

=============================================  ======  =========  ====
Ports                                          Clock   Max        Min
=============================================  ======  =========  ====
act_*, wgt_*, res_*                            clk     380        0
h*, irq                                        hclk    1000       0
test_mode, scan_en, scan chains 0 to 7         clk     40% of P   0
scan chain 8                                   hclk    40%        0
=============================================  ======  =========  ====

Every path between clk and hclk is bounded to 941 ps, and every path from
the resets to one clk period of the mode. Neither carries a hold check.

2 Tile ports
------------

A tile port budget splits a path that crosses the tile's edge between the
tile and its neighbour. Both halves meet the period when the neighbour's
budget for its half and the tile's budget for the other half add up to at
least P - U plus the time by which the two clocks can part. The budgets in
func mode are given in the following table.

================================================  =====  ======  ====  ======
Ports                                             Edge   Max     Min   Inside
================================================  =====  ======  ====  ======
act_code, act_first, array_en, wgt_shift (in)     west   380     0     533
psum_in, wgt_in (in)                              north  476     -16   437
psum_out, wgt_out (out)                           south  476     0     437
scan_en, scan_out                                 west   376.4   0     536.6
scan_in                                           west   376.4   -16   536.6
================================================  =====  ======  ====  ======

Inside is what the tile keeps for its own half, P - U - Max. In capture
and shift every port takes 2000 ps (40% of 5.0 ns) and the minimum delays
stay as listed.

2.1 West inputs
~~~~~~~~~~~~~~~

The west pins are driven by the top's feeder and control flops, whose
outputs run along the tile column. They take the split of the core's own
data ports: 380 ps outside and 533 ps inside for the pair decoders and the
clock gate enables. Hold on these pins is the top's to pad, since the top
has a net on each of them.

2.2 Abutment
~~~~~~~~~~~~

psum_in and wgt_in come straight from the row-3 sum registers and weight
stage 1 of the tile above, and psum_out and wgt_out go straight into the
north register and weight stage 0 of the tile below. The top's clock spine
lets adjacent tiles part by up to 15 ps, and each tile's tree carries 5%
of on-chip variation over at most 230 ps of latency. The two budgets
therefore add up to

  476 + 476 >= P - U + 15 + 0.05 x (230 + 230) = 941 - 28 + 15 + 23 = 951,

split evenly between input and output.

The top has no net on an abutment path, so the tile pads its hold. The
tile above can launch 15 ps early, with 5% on both trees (23 ps), which
takes 38 ps off the fastest clock to output of its scan flops at FF
(22 ps, SDFHx1 in SLVT):

  min input delay = 22 - 38 = -16.

2.3 Scan ports
~~~~~~~~~~~~~~

The scan ports take 40% of the period, as the core's test ports do. In func
and capture mode scan_en is held low and in shift mode high, so it has no
timed path in any mode.

The top joins each tile chain's scan_out to a scan_in of the neighbouring
tile, with no flop between them (specification, section 7). Such a path
runs from a scan flop of one tile to a scan flop of the next, as an
abutment path does, and its hold budget is derived in the same way: the
launching tile's clock can lead by 15 ps, with 23 ps of variation on both
trees, against the 22 ps fastest clock to output of its scan flops. The
minimum input delay of scan_in is therefore -16 ps, as that of psum_in.
scan_out keeps a minimum output delay of 0.

3 The 1200 MHz grade
--------------------

The grade's clk period is 833 ps. The core's data port budgets stay 380 ps
and the AHB-Lite budgets 1.0 ns, so the inner halves shrink to 425 ps and
stay 972 ps. The tile's west inputs keep 380 ps. The abutment budgets are
derived as in section 2.2 with P = 833:

  422 + 422 >= P - U + 15 + 0.05 x (230 + 230) = 833 - 28 + 15 + 23 = 843,

so each abutment port takes 422 ps and leaves 383 ps inside. The scan ports
take 40% of the period, 333.2 ps. The minimum delays are unchanged.

