ECO stage on the routed layouts
===============================

Stage ``5_3_eco`` runs at both levels between detailed routing
(``5_2_droute``) and fill (``6_1_fill``), from ``flow/common/eco.tcl`` with
the level's ``eco`` settings. It loads the routed database at SS and FF,
extracts the routed wires of the input DEF in an OpenROAD session
(``scripts/write_spef.tcl``) and reads that SPEF for each corner. In the
func mode it then looks for setup and hold slack under the flow's own
margins, which are those of the repair after the tree (setup 0 ps and hold
5 ps at the tile, 15 ps and 5 ps at the top), and for pins over their
slew, capacitance or fanout limit.

A clean layout is copied through byte for byte, and the log and the report
``5_3_eco.rpt`` say so. Otherwise the stage repairs what it found
(repair_design, then setup and hold repair), legalizes the new and resized
cells with every other cell locked, takes the wires off the nets of the
changed cells and routes them again with incremental global routing and
detailed routing. It fails if the router leaves a violation. The changed
layout is extracted again, and the report gives the figures before and
after and lists every cell added, removed, resized, moved or rewired and
every rerouted net. A cell that changes only its flavour, and a cell whose
pins move to other nets in place, keep the wires of their unchanged pins.
A hook of the layout tool holds hold repair to the ends that miss the
margin (section 4).

Unless a section says otherwise, the runs were made from commit 10c1b35 in
a copy of the checkout, each run in a build folder of its own, with
``THREADS=4``. The stage took under 10 s at either level.

1 Current layouts
-----------------

Runs eco_tile and eco_core were ``make gemm_tile-gds gemm_tile-views``
and ``make gemm_core-gds``. The stage found nothing at either level, and
its outputs are byte copies of ``5_2_droute.odb`` and ``.def``. The tile's
GDS is the same file as before the stage was added. The stage's figures
are given in the following table, with sign-off's on the same final DEFs
(``--only slack,electrical``, both PASS).

=========  =============  ============  ===================  ==================  ======
Level      Setup SS (ps)  Hold FF (ps)  Sign-off setup (ps)  Sign-off hold (ps)  Misses
=========  =============  ============  ===================  ==================  ======
gemm_tile  43.9           6.7           42.5                 7.3                 none
gemm_core  16.0           8.5           81.8                 14.0                none
=========  =============  ============  ===================  ==================  ======

The top's report begins and ends with these lines.

::

  eco 5_3_eco of gemm_core on 5_2_droute.odb, mode func
  margins: setup 15.0 ps, hold 5.0 ps
  wires: extracted from each DEF by scripts/write_spef.tcl, read for SS, FF
  ...
  eco: no violation, 5_3_eco.odb is a copy of 5_2_droute.odb

The top built from commit 0da110e, before the chain changes of later
commits, had two SRAM data inputs under the hold margin at FF (run
eco_core_0da110e). The stage turned four buffers on their paths into delay
cells and rerouted eight nets, as the following table shows. Its script
then lacked the later handling of flavour swaps and rewired pins, which
none of these changes needed. Sign-off read the same worst setup and hold
slack before and after the change (87.0 and 13.7 ps), since its worst hold
end lay elsewhere.

======================================  ======  ======
Figure                                  Before  After
======================================  ======  ======
Hold WNS FF, stage (ps)                 3.8     5.3
Ends under the hold margin              2       0
Cells resized                                   4
Nets rerouted                                   8
Sign-off hold, u_acc_a2 wd_in[4] (ps)   59.6    85.5
Sign-off hold, u_acc_b2 wd_in[61] (ps)  62.6    76.7
======================================  ======  ======

2 A seeded layout
-----------------

Run eco_tile_seed took a copy of the routed tile, swapped the 23 LVT cells
of its worst SS path (``g_row[2].g_col[11].u_pe``, from ``product[0]`` to
``sum[23]``) to RVT and the three hold buffers before ``north_sum[241]`` to
LVT, and wrote it back as ``5_2_droute``. Both swaps keep the footprint, so
the wires stayed valid. ``make gemm_tile-gds`` then ran the stage, fill
and the GDS. Sign-off read both layouts, before the stage (a plain copy
put in its place) and after it, as the following table shows.

======================  ========  ======  ===============  ==============
Figure                  Before    After   Sign-off before  Sign-off after
======================  ========  ======  ===============  ==============
Setup WNS SS (ps)       -217.1    23.9    -216.0           22.9
Setup TNS SS (ps)       -1,419.4  0.0     -1,408           0
Hold WNS FF (ps)        -1.0      6.8     2.3              7.3
Ends under the margins  11        0
Cells added                       1
Cells resized                     21
Cells rewired                     1
Nets rerouted                     2
======================  ========  ======  ===============  ==============

Setup repair swapped 21 of the 23 cells back to LVT, and hold repair put
one buffer before ``north_sum[241]``. The report ends with these lines.

::

  added hold6245 BUFx2_ASAP7_75t_R
  rewired north_sum\[241\]$_DFF_P_ SDFHx1_ASAP7_75t_L
  rerouted net5003
  rerouted net5795

  eco: repaired, no violation left

Sign-off's slack check failed before the stage (setup/func/SS, 10 of 5,506
endpoints) and passed after it. On the repaired layout the checks slack,
electrical, placement, grid, routing, drc and lvs all passed. A first form
of the stage took the wires off every net of a rewired flop, its clock net
among them, and rerouted six nets here. Since commit 10c1b35 it keeps the
wires of the pins whose net is unchanged.

3 Tighter margins
-----------------

Run eco_tile_tight set the tile's margins to 50 ps setup and 10 ps hold in
the settings of a scratch copy of the checkout and ran ``make
gemm_tile-gds`` there. The stage's figures are given in the following
table, with sign-off's on the repaired layout.

=======================  ======  ======  ==============
Figure                   Before  After   Sign-off after
=======================  ======  ======  ==============
Setup WNS SS (ps)        43.9    50.7    49.9
Hold WNS FF (ps)         6.7     9.8     10.5
Ends under setup margin  7       0
Ends under hold margin   130     4
Cells added                      42
Cells resized                    111
Cells moved                      24
Cells rewired                    43
Nets rerouted                    352
=======================  ======  ======  ==============

Hold repair left four ends just short of 10 ps (RSZ-0064), and the report
ends with ``eco: repaired, still missing: FF hold``. Repair moved 24 cells, a flop
among them, so one clock leaf net was rerouted. Sign-off's slack, electrical, placement, grid, routing, drc
and lvs checks passed on this layout.

4 Reach of hold repair
----------------------

The top of run core_route, whose final layout passed its whole sign-off
run, reads 4.9 ps of hold at FF at one end, 0.1 ps under the margin, and
14.9 ps of setup at SS in the stage. The stage of commit 10c1b35 was run
on that routed database by hand, with the environment that make gives it,
once without the hook (run eco_core_all_ends) and once with it (run
eco_core_missed_only). Without it, hold repair also padded ends that met
the margin. It added 101 hold buffers, resized 186 cells and rerouted 505
nets, and setup fell to 14.4 ps. With the hook's option, which repairs
only the ends that miss, it resized one buffer and rerouted two nets, for
8.5 ps of hold. Setup repair gained nothing at the one setup end
(RSZ-0062), and both reports end with ``still missing: SS setup``. The
hook is ``tools/hooks/eco.tcl``.

5 Readings against sign-off
---------------------------

At the tile the stage read setup within 1.4 ps of sign-off, and hold up
to 3.3 ps lower than sign-off. The fill stage's own reading, on the layout
tool's extraction, gives 3.8 ps of hold at FF for the same tile, under the
5 ps margin that the stage and sign-off (6.7 and 7.3 ps) see met.

At the top the stage is far more pessimistic. Its worst setup end,
``u_result.outstanding[1]`` from the port ``res_ready``, reads 16.0 ps
against 81.8 ps at sign-off, and the SRAM data inputs read over 50 ps less
hold than at sign-off. The stage judges the flow's margins on the flow's
own reading, so at the top it can repair what sign-off would pass. The
cause of these gaps was not traced.

6 Whole sign-off through make
-----------------------------

Run eco_signoff was ``make THREADS=4 SIGNOFF_CORES=4 signoff`` in the copy
of commit 10c1b35, after ``5_3_eco.odb`` had been removed at both levels.
It took 48 min. make ran the stage at each level before fill, as these
lines of its log show.

::

  == gemm_tile 5_3_eco
  == gemm_tile 6_1_fill
  == gemm_tile GDS
  ...
  SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  == gemm_core 5_3_eco
  == gemm_core 6_1_fill
  == gemm_core GDS
  ...
  fail setup_slack_ns: 0.081775, recorded as 0.11512 (within 0.0188)
  SIGNOFF FAIL gemm_core (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The tile passed with setup and hold slack of 42.5 and 7.3 ps. The top
passed every check but record, which compared its setup slack of 81.8 ps
with the 115.1 ps recorded at that commit for the top before its chains
changed. Of the own checks, check-ir failed, because it finds the sign-off
run's DEF by its path, which the run gives as ``build/gemm_tile/6_final.def``
while make named the build folder by its full path. The two are the same
file. The other own checks passed, the hand-off views were written and
read back, and make ended with exit code 2. The check lock was not
applicable in the copy, which has no lock file beside it.

7 Not checked
-------------

The stage reads the func mode alone. Capture and shift were judged only by
sign-off's slack check, which passed on every repaired layout. The clock
check was not run on the repaired tiles, one of which had a clock leaf net
rerouted. No layout check was run on the top's repaired layout of run
eco_core_0da110e. The stage key does not cover ``scripts/write_spef.tcl``,
which the stage runs. The keys name the build folder, so every new build
folder of these runs started from synthesis, and the new hook file changes
every stage key, so every existing build starts again from the floorplan
once. The tools notes do not yet list the stage among the steps.
