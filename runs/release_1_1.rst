Release 1.1 sign-off from a clean checkout
==========================================

Run release_1_1 was ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a fresh
clone of commit 7929b3f, with the build folder linked to an empty folder.
It built release 1.0 from RTL to GDS and ran its whole sign-off of the tile
and the core, its own checks and its views, and then built release 1.1 as
the ECO on release 1.0's final core, with its whole sign-off run, own
checks, the comparison of M6 and M7 and its views. It ran for 4,090 s (68
minutes), and make's exit status was 0, written to the run's log by the
shell that ran it:

::

  make signoff exit status 0, 4090 s

1 Release 1.0 rebuilt
---------------------

The final DEFs of both levels are byte-identical to those of run release
(commit f01d797), so the stage key and flow timing changes of this release
left release 1.0's layouts as they were. Both whole sign-off runs ended
SIGNOFF PASS, with the record check within 2% of runs/signoff.csv, and
every own check gave the figures of run release.

::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Release 1.1
-------------

The ECO's database is byte-identical to that of run progress_full, made in
the working copy (runs "Release 1.1 ECO"). Its whole sign-off run ended as
follows.

::

  SIGNOFF PASS gemm_core_progress: 31 passed; not applicable: antenna, rebuilt, faults

The worst slacks of each mode and corner are given in the following table,
as setup / hold in ps, with release 1.0's beside them.

========  ================  ================  ================  ================
Mode      SS, 1.1           SS, 1.0           FF, 1.1           FF, 1.0
========  ================  ================  ================  ================
func      20.3 / 36.8       81.8 / 43.5       294.4 / 9.6       294.6 / 14.0
capture   357.0 / 36.8      576.6 / 43.5      642.2 / 9.6       759.8 / 14.0
shift     357.0 / 36.8      576.6 / 43.5      642.2 / 9.6       759.8 / 14.0
========  ================  ================  ================  ================

The worst setup path at SS runs from the new count reset synchronizer to
``pass_gray_q[3]``. The worst hold at FF, 9.6 ps, is a released scan path
(``u_sequencer.pass_count[14]`` to ``pass_cycle[4]``), whose clock leaf
took new sinks. The frozen check kept the ports, pins, pin order, outline,
placement and clock tree of release 1.0 but for the 35 removed cells and
108 new clock sinks it lists, and the goals passed:

::

  frozen figures: cells_added=474, cells_moved=0, cells_removed=35, cells_resized=0, nets_rerouted=2010
  goal cells_added      474 (at most 800)
  goal cells_moved      0 (at most 0)

Equivalence with the patched synthesis, the RTL check, the bench (12 runs),
coverage (100% of lines and branches), mutants (27 of 30 and 20 of 20),
crossings (the new Gray synchronizer among them), IR (0.79% VDD, 0.77%
VSS), DRC and LVS all passed. The three mutant survivors are those of
release 1.0, in the feeder, a tile clock gate and an SRAM enable.

3 Own checks of release 1.1
---------------------------

``make progress-own-checks`` ran every own check of release 1.0 on the ECO
layout, and each passed. The figures are listed in the following table.

==============================  ==================================  ==================
Check                           Release 1.1                         Release 1.0
==============================  ==================================  ==================
Cells                           139,601 (8 x 14,709 + 21,929)       139,162
Insertion at SS                 402.7 ps                            400.1 ps
Skew at SS and FF               41.4 ps, 24.7 ps                    38.8 ps, 22.9 ps
Adjacent tile clock pins        1.2 ps at SS                        1.2 ps
Flat func setup SS, hold FF     27.7 ps, 8.1 ps                     44.3 ps, 8.1 ps
IR, tile and top                0.30% and 0.79%, 1.09% together     the same
Keep-out, M1 to M5              0 cells and wires                   0
Tile views against flat         1.9 ps at SS                        1.9 ps
Floorplan targets, placed       hold                                hold
==============================  ==================================  ==================

``make gemm_core_progress-scan-shift`` shifted 256 bits through all nine
chains without error, chain 4 at 3,401 flops and chain 8 at 124. ``make
progress-upper-layers`` found the 9,641 supply lines on M6 and M7 and the
19 keep-out crossings unchanged, and 736 of 3,397 signal nets with shapes
there changed. ``make progress-views`` wrote release 1.1's views into
``build/views-1.1`` and read every one back, the open keep-out of the
core's abstract and the empty keep-out of its GDS among them. The core's
Liberty against its own timing read the reset ports up to 241.3 ps
optimistic at SS (``hresetn``), as in release 1.0, and every other port
between 21.2 ps pessimistic and 1.9 ps optimistic.

4 Not run
---------

Dynamic IR drop, test pattern generation, a flop that resolves late in the
synchronizer, the 17-bit wrap of the pass count and a chip-level placement
of the thermal monitor were not run. The CI script was run once from a
clean clone of commit 7929b3f with an empty HOME, at 4 threads: 25 steps
passed and none failed, in 978 s.
