Layout of the power-recovery tile
=================================

Run low_power_tile laid out gemm_tile_1200_low_power, the tile of
release 1.5, from the patched copy of ``make low-power-sources`` to a
signed-off GDS and its timing views, in build/gemm_tile_1200_low_power.
The level runs the tape-out tile's stages (floorplan, scan swap, pins,
grid, global placement, spares, repair, timing-driven placement, detailed
placement, chains, tree, lock, global and detailed routing, ECO, fill and
leakage recovery) with the tape-out tile's settings, the outline and pins
of release 1.2 and three settings of its own: the patched sources, the
abutment hold credit that the level's sign-off reads (Port Budgets,
section 4), and the tree of rank 2 of the power report. Every layout ran
with ``THREADS=4``. From RTL to GDS, final netlist and the three timing
views the tile takes 81 s (``make low-power-gemm_tile-gds
low-power-gemm_tile-netlist low-power-gemm_tile-views`` in an empty build
folder), and that build gave the same DEF, netlist, GDS, LEF and Liberty
files byte for byte. The whole sign-off takes 12 min 22 s at ``-j 4``.

1 Worst setup paths
-------------------

The worst setup paths at SS in func mode are listed in the following
table, for the tape-out tile of release 1.3 and for this tile, at
detailed placement (flow, ideal clocks) and at sign-off.

=========  ==========  =====================================================  ========
Release    Stage       Path                                                   Slack
=========  ==========  =====================================================  ========
1.3        placement   product[14] to sum[23] in PE (1, 5)                    43.2 ps
1.3        sign-off    sum[1] of PE (1, 6) to sum[15] of PE (2, 6)            36.7 ps
1.5        placement   product[14] to sum[23] in PE (2, 7), zero mask         0.7 ps
1.5        sign-off    product_zero[1] to sum[23] in PE (1, 2), zero mask     26.3 ps
=========  ==========  =====================================================  ========

The zero mask adds a gate between the product register and the adder (an
OR2x2 on the sign bit in PE (2, 7)), and the sign bit drives ten adder bits
through it, so the product-to-sum path lost 42.5 ps at placement. Each row's product_zero flop drives the masks of its
twelve PEs, which the repair after the tree buffers. The stages after
placement read 22.8 ps (tree), 19.1 ps (global route) and 28.1 ps (routed,
extracted), and the ECO stage found no violation. The worst hold path at
FF is sum[22] to sum[23] in PE (3, 1) at 5.0 ps, against psum_in[112] to
north_sum[112] at 3.0 ps in release 1.3.

2 Ranks 2 and 4
---------------

Rank 4, the zero-operand gating, is in the RTL and was laid out with every
tree. Four tree settings were built from the same stitched database
(4_1_chains) in scratch folders and measured with scripts/power_tree.tcl
at TT on placement estimates and on the activity of release 1.3's tile
sign-off, as in run power_trials. The settings are listed in the
following table.

============================  =======  ======  ========  =========  ==========  ============
Tree                          Buffers  Leaves  Clock mW  Setup SS   Hold cells  Largest slew
============================  =======  ======  ========  =========  ==========  ============
release 1.3's settings        144      120     1.598     20.8 ps    1293        32.4 ps
smaller leaf buffers          220      166     1.500     20.2 ps    1320        32.7 ps
clusters of 48                131      94      1.458     20.9 ps    1577        34.0 ps
both                          183      140     1.392     22.8 ps    1287        39.6 ps
============================  =======  ======  ========  =========  ==========  ============

Run power_trials states no preference between its two variants. On this
RTL each saves less than in that trial (0.29 and 0.32 mW), because the
four product gates split the leaves and release 1.3's settings already
give a slew of 32.4 ps at the registers, near the tree builder's aim of
33.1 ps. The clusters of 48 alone cost 284 hold cells. Both measures
together save 0.21 mW at no cost in setup, so both were kept
(commit 5f8d4a1). Their largest slew, 39.6 ps, lies above the aim of
37.5 ps of run power_trials and well inside sign-off's 60 ps.

The routed layouts were judged by sign-off's slack and power checks, as
listed in the following table. The first two rows come from builds with
the budget of releases 1.0 to 1.4 (pad), made before the credit was set,
and the first row from a scratch build folder.

=================================  ========  ========  ===========  ===========
Layout                             Setup SS  Hold FF   Clock, mW    Total, mW
=================================  ========  ========  ===========  ===========
rank 4, release 1.3's tree (pad)   25.9 ps   5.1 ps    1.459        8.423
rank 4, smaller leaves (pad)       23.8 ps   4.4 ps    not run      not run
rank 4, smaller leaves (credit)    27.9 ps   4.5 ps    not run      not run
rank 4, both (credit), final       26.3 ps   5.0 ps    1.253        8.276
=================================  ========  ========  ===========  ===========

Clock is the clock buffers and gates, on u_tile2's activity at TT. Every
layout kept more than 0 ps of setup at SS and of hold at FF, and recovery
swapped no cell below its margin of 92 ps, so both ranks are kept. The
totals of the first and last row also differ by the budget, under which
the hold cells drew 0.357 and 0.456 mW.

3 Cells, clock and spares
-------------------------

The routed tile is compared with release 1.3's in the following table
(fill and tap cells left out of the counts).

==============================  ==================  ==================
Figure                          Release 1.3         Release 1.5
==============================  ==================  ==================
synthesized cells               11,673              12,868
routed cells                    14,463              15,959
flops, clock gates              2,750, 6            2,760, 10
logic cells                     10,073              11,503
hold cells                      1,273               1,287
clock buffers                   145                 183
spare cells, clusters           216, 18             216, 18
cell area                       2,176.1 um2         2,302.8 um2
utilization at the floorplan    57.84%              61.03%
tile clock latency at SS        160.9 to 169.1 ps   175.0 to 180.0 ps
cells swapped by recovery       860                 739
power at TT (sign-off)          7.661 mW (u_tile0)  8.276 mW (u_tile2)
==============================  ==================  ==================

The two power figures come from different bench instances and do not
compare. Of the 1,287 hold cells 596 pad psum_in into north_sum (733 in
release 1.3) and 276 hold psum_out and wgt_out to the credit's minimum.
The spares take 1.11% of the 2,277.6 um2 of logic cells and reach every
register within 13.47 um. Recovery swapped 739 cells and took the leakage
at SS from 0.141 to 0.109 mW. The worst swapped cell lies at 86.1 ps at
sign-off, above the reserve of 76.0 ps, with the largest gap of 13.5 ps
between the flow's slack and sign-off's.

4 Sign-off
----------

``signoff run signoff/gemm_tile_1200_low_power.toml -j 4 --record --out
build/signoff/gemm_tile_1200_low_power_full`` ended as follows (its first
run without --record differed only in the record check, since
runs/signoff.csv had no row for the level).

::

  figures: bench_accept_pct=96.2 bench_cycles=1376 synth_cells=12868 die_area_um2=3586.3 core_area_um2=3317.8 cell_area_um2=2302.8 wire_length_um=53027 power_mw=8.2755 period_ns=0.833 setup_slack_ns=0.026276 hold_slack_ns=0.004969 timed_endpoints=17808 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS gemm_tile_1200_low_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

IR drop reads 0.47% against 1.0%, clock skew 8.0 ps and clock slew
27.6 ps. The mutants check passed with one survivor, u_pipe_gate.enable
stuck at 1.

5 Own checks, views and the metal-only trial
--------------------------------------------

The tile's own checks ran as ``make low-power-CHECK THREADS=4`` into
build/checks-1.5, with these results.

===================  ====================================================
Check                Result
===================  ====================================================
check-latency        175.0 to 180.0 ps at SS (150 to 230 ps), pass
check-slvt           7.16% of cells (at most 32%), pass
check-spares         every spare as mapped, tied, chained and in reach
check-spares-bad     fails the spoiled tile, as it must
check-recovery       739 swapped cells, worst 86.1 ps (reserve 76.0 ps)
check-recovery-bad   fails the spoiled swap list, as it must
check-utilization    FAIL, 61.03% against 58% within 1 point
===================  ====================================================

The outline is frozen to release 1.2's, and the patched RTL adds 105 um2
of synthesized cells (1,716.6 to 1,821.7 um2), so the floorplan's
utilization cannot reach the target. A synthesis at high effort gave
1,783.5 um2, which would still read about 59.9%.

The SS, TT and FF views lie in build/gemm_tile_1200_low_power/views, each
written by ``make low-power-gemm_tile-views`` in a session of its own,
whose log shows that corner's Liberty alone.

The metal-only trial (``make low-power-gemm_tile_1200_low_power_trial``,
change list tests/cases/low_power_trial_tile.txt) puts spare_3_bufx2_4
into the D net of product[8] in PE (3, 7), on a path through
g_row[3].g_col[7].u_pe._352_, which recovery swapped at 92.0 ps. The stage
rerouted three nets with every cell kept, and ``signoff run
signoff/gemm_tile_1200_low_power_trial.toml --only
frozen,equiv,slack,routing`` passed all four. The endpoint went from
73.3 to 41.5 ps at SS, and the tile's worst setup and hold did not change.

6 Failed or not run
-------------------

The first whole sign-off run, on the smaller-leaf tree, failed design,
gatesim, power, ir and mutants, because the design file in the working
tree then listed a bench file (tb/low_power_checks.sv) whose bind
statements the bench build rejected. The committed design file does not
list it, and the later runs passed those checks.

Not run: the core-level own checks (channels, keep-out, cells, IR, core
clock, flat timing and the views against flat timing), the views'
read-back and the tile's picture, which all need the power-recovery core.
The smaller-leaf layouts were not measured by sign-off's power check, and
the layout with release 1.3's tree was not built with the credit. The
make target own-checks would leave out check-spares and check-recovery on
these levels, since its list of spare levels takes only names ending in
_spare, so the two checks were run on their own.
