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


4 Abutment hold of the power-recovery build
-------------------------------------------

In the power-recovery build every tile holds its own path from the row-3
sum registers and weight stage 1 to psum_out and wgt_out by a negative
minimum output delay. The tile below then takes that path's delay in
place of the 22 ps clock to output of section 2.2 and pads psum_in and
wgt_in less. Each tile both launches and receives, so only delay that the
launching path already has can shorten the pad.

The launching path's delay N, from the register's clock pin to the port
at FF with sign-off's FF extraction and the 5% early derate, was measured
on release 1.3's routed tile (run abutment_budget). The following table
gives it per bus.

=========  ====  ===================  =======  ======  =======
Port       Bits  Launching registers  Least N  Mean N  Most N
=========  ====  ===================  =======  ======  =======
psum_out   288   Row-3 sums           53.5     59.3    66.9
wgt_out    96    Weight stage 1       63.5     77.4    88.2
=========  ====  ===================  =======  ======  =======

Sign-off times a minimum output delay from the mean clock arrival at the
registers and adds the 8 ps hold uncertainty. At the worst bit
(psum_out[170]) the register's clock leads the reference by 2.5 ps, so the
check sees 43.0 ps of the 53.5 ps. The flow repairs hold to a margin of
5 ps, and the first layout of release 1.5's tile shows 41.0 ps at its worst
bit (psum_out[246]) in the same session. The credit N' is therefore set to

  N' = 41.0 - 5 = 36,

which both layouts meet in sign-off's timing with no cell added on the
output side. The layout tool takes a later reference pin for the port
budgets than sign-off does (18 ps later at psum_out[80] of release 1.5's
tile, on the same database and SPEF), so the flow reads this hold that
much worse and pads psum_out and wgt_out itself (run abutment_budget). The
saving at the north pins is only realized once the flow reads the
reference as sign-off does.

The receiving side is derived as in section 2.2. The spine lets adjacent
tiles part by up to 15 ps. The variation term is 5% of two tile latencies
at the top of the window that the own clock latency check holds (150 to
230 ps from the clk pin to any flop, at SS), 0.05 x (230 + 230) = 23 ps.
Hold is timed at FF, where the tree is faster (98.5 to 109.8 ps on release
1.3's tile), so the term covers it. Thus

  min input delay = N' - 15 - 23 = 36 - 38 = -2,

so every receiving tile pads 14 ps less than under section 2.2. The
budgets of the power-recovery tile are given in the following table.

=======================  =====  ==========  =====================
Ports                    Edge   Min         Releases 1.0 to 1.4
=======================  =====  ==========  =====================
psum_in, wgt_in (in)     north  -2          -16
psum_out, wgt_out (out)  south  -36         0
=======================  =====  ==========  =====================

The minimum delays are the same in capture and shift. The maximum budgets
of section 3 stand, and scan_in and scan_out keep -16 and 0, since the
scan paths take no credit. The tile's constraints apply the credit only
where ABUTMENT_HOLD is set to credit, as the power-recovery tile's flow
settings and sign-off modes do. Without it they are read exactly as in
releases 1.0 to 1.4.

The core's own flat timing check holds each abutment path on the real
neighbour. Its scripts were read for this section. They read the core's
routed netlist and SPEF with every tile copy from the tile's routed netlist
and its own extraction, under the core's constraints with propagated
clocks, at SS, TT and FF in all three modes. The worst hold slack is taken
over all paths, which include those from one copy's psum_out through the
top's net into the next copy's psum_in, and any negative slack fails the
check. The tile budgets do not enter it, so a pair of tiles whose real
paths fall short fails there whatever the budgets say. It has not been run
on release 1.5's core.
