=======================
Garret-GEMM release 1.4
=======================

1 Release
=========

Release 1.4 is the first metal-only change on the tape-out core: STATUS.ERROR
records every ERROR response of the AHB-Lite port, and ID.VERSION reads
0x03 (Garret-GEMM interface, section 3, and Garret-GEMM core
specification, section 13). The level ``gemm_core_1200_metal`` is release
1.3's final core with 36 pin connections on twelve spare cells, made by
the metal-only stage, and its tiles are release 1.3's. No cell is added,
removed, moved or resized, and sign-off's frozen check holds the base
layers, ports, pins, pin order and outline against release 1.3's final
core DEF, so the change needs new metal and via masks alone. Releases 1.0
to 1.3 are unchanged and still build from their own scripts. What a chip
sees is given in the Garret-GEMM chip integration notes, section 10.

The release is commit 5647672. ``make signoff`` from a clean checkout of
it built releases 1.0 to 1.4 in turn and ended with exit status 0 in
15,117 s (run release_1_4): every level SIGNOFF PASS, releases 1.0 to 1.3
byte for byte, and release 1.4's final DEF equal to the working build's
of run metal_signoff, whose record holds the change's history. The
release run's sign-off of the level, with the record check that compares
its figures with ``runs/signoff.csv``, ended as follows.

::

  SIGNOFF PASS gemm_core_1200_metal: 31 passed; not applicable: antenna, rebuilt, faults

The SRAM-based timing, power and IR figures are estimates, as for the
earlier releases.

.. image:: images/gemm_core_1200_metal_layout.png
   :alt: Routed core of release 1.4
   :width: 240px

2 Measured targets
==================

The targets of the specification and the figures of releases 1.3 and 1.4
are listed in the following table, release 1.3's from runs spare_signoff
and release_1_3, release 1.4's from run metal_signoff.

==================================  ====================  ====================  ====================
Target                              Required              Release 1.3           Release 1.4
==================================  ====================  ====================  ====================
Setup at SS (tile, core, flat)      833 ps clock          +36.7, +71.5, +38.8   +36.7, +71.5, +38.8
Hold at FF (tile, core, flat)       8 ps uncertainty      +3.0, +8.1, +6.5      +3.0, +8.1, +6.5
Skew, adjacent pins, insertion      100, 15, 595 ps       46.7, 0.6, 416.6 ps   46.7, 0.6, 416.6 ps
Channels, keep-out                  10 um, empty          2.19 um, empty        2.19 um, empty
SLVT share (tile, top)              at most 32%           6.98%, 3.28%          6.98%, 3.28%
Static IR drop (tile, top, both)    1%, 2%, 3%            0.38, 0.88, 1.26%     0.38, 0.88, 1.26%
Tile views against flat             within 10 ps          2.2, 1.2, 0.8 ps      2.2, 1.2, 0.8 ps
Cells                               about 140,000         134,073               134,073
Cells added, removed, moved,        0                     none                  0, 0, 0, 0
resized
Spares left (top)                   reported              385, 1.62%            373, 1.57%
Reach of a full cluster (top)       reported              28.81 um              60.64 um
Recovered cells at sign-off         reserve 76.0, 136.1   80.3, 139.0 ps        80.3, 139.0 ps
AHB-Lite hold from the hclk pin     20 ps (section 12)    +21.4, +19.9 ps       +20.9, +19.6 ps
(own timing, FF view)
New paths, setup SS, hold FF        none                  none                  +192.8, +32.7 ps
Power, workload at TT               none                  167.7 mW              167.7 mW
Coverage, mutants                   90%, 85%              100%, core 27 of 30   100%, core 27 of 30
==================================  ====================  ====================  ====================

The own timing of release 1.3's AHB-Lite hold is the input stage's, before
fill and recovery. Release 1.4's is the routed core's from the hand-off
netlist and SPEF (``hwdata[3]``), and its view's lowest is ``hwdata[3]``
(release 1.3's ``hwdata[6]``, with ``hwdata[3]`` at 20.2 ps).

3 The change
============

ERROR is the hclk reset flop of spare cluster 0, which holds ERROR's
inverse, with its set pin moved to the net of ``hresetn`` that clears the
response flops, and its next state from a NOR2, a NAND2 and an AOI21 of
the same cluster. ``hwdata[3]`` reaches the clear through the cluster's
XOR and XNOR, which hold its new path 37.1 ps after the hclk edge at the
pin at FF. Bits 3 and 8 of the read data register take the new terms
from a NOR2, an AOI21, an OAI21, an XOR2 and both inverters of cluster 2.
The list and its equations are in the specification, section 13, and the
layout's history in runs/metal_signoff.rst. Sign-off proves the routed
netlist equal to the patched RTL's synthesis.

4 Findings of the release 1.3 review
====================================

- V1, reset ports in the core's Liberty view. Release 1.4's views keep
  their reset arcs, which read ``hresetn`` up to 299.1 ps optimistic at SS.
  The integration notes (section 10.3) give the arrival and required time
  of both reset ports at SS, TT and FF from the hand-off netlist and SPEF
  (``make metal-reset-ports``), which the chip must check. Released views
  stay as they are.
- V2, metal-only reach of each register. ``make metal-reach`` counts, per
  unit, the registers whose D pin has less setup slack at SS than the
  level's spare reserve, on sign-off's extraction of release 1.3's tile
  (205 of 2,768, all in the PE array) and the 1.4 core (259 of 5,156, 132
  in ``u_result`` and 122 in ``u_drain``), and lists them in
  ``doc/metal_reach_tile.txt`` and ``doc/metal_reach_core.txt``.

5 Tests
=======

The bench cases of design review rows W1, W4 and W5, the bad inputs that
each check failed on, and the runs on the patched RTL are in
runs/metal_bench.rst. Coverage stays at 100% of lines and branches, and
27 of 30 mutants were caught (the three survivors of releases 1.1 to 1.3).
Neither draw of mutants reached the ERROR logic, so hand-made copies stand
in for it: ERROR cleared by the fabric reset, not cleared by a write, read
from the flop, cleared by rst_n or by a DONE clear, and VERSION 0x02, each
failed the bench. The copy with the clear winning over the set passed, as
it must, since the two never meet (row W5).

The released bench's two misses are mended in release 1.4's bench only:
test=progress passes with every synchronizer late and fails on the
``lag_one`` copy, and test=reset_fabric passes at 833 ps with the pass
count preset only where passes can be written. ``make
gemm_core_1200-sim`` and the late-synchronizer run of test=progress stay
listed misses of releases 1.1 to 1.3.

6 Open items
============

- The FF Liberty view's hold of ``hwdata[3]`` from the hclk pin is
  19.6 ps, 0.4 ps under the input stage's aim of 20 ps, on its old path
  into ``pass_count_q[3]``, which lost 0.6 ps against release 1.3 on a
  net that the change routed again.
- After the change, clusters 0 and 2 are no longer full, a full hclk
  cluster lies 60.6 um from ``hresp_q``, and six AHB-Lite address-phase
  flops lie 40.2 to 44.0 um from the only hclk reset flop left. Share and
  reach describe release 1.3's insertion and are reported, not held.
- A metal-only change on a net that also carries a path below the
  recovery margin has only that path's slack (release 1.3, section 5).
  ``doc/metal_reach_tile.txt`` and ``doc/metal_reach_core.txt`` name
  those registers.
- The core's Liberty views read the reset ports optimistic (section 4).
- The open items of release 1.3 hold as well (Garret-GEMM release 1.3,
  section 5).
- Not run: a change that takes a spare scan flop, dynamic IR drop, test
  pattern generation and antenna checks.

7 Commands and CI
=================

``make signoff-1.4`` makes the change on release 1.3's final core after
release 1.3, signs it off, and runs its own checks, the spare check on
spoiled change lists, the new paths and the registers below the reserve,
the simulator runs of the patched copy and the four-state check on the
changed netlist, and the views into ``build/views-1.4``. Each step also
has a target of its own (``metal-final``, ``metal-own-checks``,
``metal-paths``, ``metal-reach``, ``metal-sim``, ``metal-views``).

CI (``bash .ci/run``, a clean clone, an empty HOME) adds release 1.4's
bench, coverage and mutants, its synthesis and simulator runs, and
``signoff run --early`` on the 1.4 level with the placed tape-out core. On
commit e8c1aa7 it passed all 55 steps in 828 s (run ci_metal), while the
release run used 8 threads beside it, so its time alone was not measured.
Release 1.3's 46 steps had taken 806 s alone (run ci_release_1_3).

8 Defects found after the release
=================================

The following defects of the RTL were found after this release and are
not mended in it (Garret-GEMM interface, section 2, and specification,
section 7), so release 1.4 is not a current release. Release 1.6 mends
both in the power-recovery build, and release 1.7 in the tape-out core,
by a metal-only change on release 1.4.

- Data ports: a job can hang. With one row or word of a port's buffers
  left free, ``act_ready`` and ``wgt_ready`` fall for one cycle whenever
  they were high, transfer or not, and rise again in the next. Case:
  PASS_LEN = 0, PASS_COUNT = 0, START; the weight host always valid, the
  result sink always ready, and an activation host that offers its vector
  only in the cycle after it saw ``act_ready`` high. Counting from the
  first cycle with ready high, ``act_ready`` reads 1, 0, 1, 0 and
  ``act_valid`` 0, 1, 0, 1: the vector is never taken, the 24 weight words
  are, BUSY stays 1, and no result beat or DONE follows. A host that offers
  data in one cycle of every two hangs a job the same way on either port.
- Pass count: a compute reset can leave PROGRESS wrong until ``hresetn``.
  The pass strobe, gated by the asynchronous compute reset, loads the Gray
  word and a binary twin of the count, from which the next Gray word is
  taken. Case: a job has written six passes, and ``rst_n`` falls just
  before the clk edge that writes the last row of pass 7, within that
  edge's capture window. Where the twin takes the pass and the Gray word
  does not, the next job's first pass moves the crossing word in three
  bits, and PASSES at DONE of a job of P = 3 reads 4; where the Gray word
  takes it and the twin does not, it reads 2. Every later job stays wrong
  until ``hresetn``.
