=======================
Garret-GEMM release 1.3
=======================

1 Release
=========

Release 1.3 is the tape-out build of the 1200 MHz grade. It has release
1.2's RTL, function, clocks and budgets, and is placed and routed anew at
both levels, ``gemm_tile_1200_spare`` and ``gemm_core_1200_spare``, with
spare cells for metal-only changes after tape-out, leakage recovery, and
hold delay on the AHB-Lite inputs (Garret-GEMM core specification, section
12, and Garret-GEMM design review, section "Review of the tape-out build",
rows U1 to U11). Sign-off's frozen check holds the outline, ports, pins and
pin order of both levels against release 1.2's, so the build drops into
release 1.2's place on the chip. Releases 1.0, 1.1 and 1.2 are unchanged
and still build from their own scripts. What differs at the chip's
boundary is given in the Garret-GEMM chip integration notes, section 9.

The release is commit f258918. ``make signoff`` from a clean checkout of it
built releases 1.0 to 1.3 in turn and ended with exit status 0 in 10,132 s
(run release_1_3): every level SIGNOFF PASS, releases 1.0 to 1.2 byte for
byte, and release 1.3's final DEFs equal to the working build's of runs
spare_build, spare_signoff and spare_trial, whose records hold the
build's history and the figures below.

::

  SIGNOFF PASS gemm_tile_1200_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200_spare: 31 passed; not applicable: antenna, rebuilt, faults

The SRAM-based timing, power and IR figures are estimates, as for the
earlier releases.

.. image:: images/gemm_core_1200_spare_layout.png
   :alt: Routed core of the tape-out build
   :width: 240px

2 Measured targets
==================

The targets of the specification and the figures of releases 1.2 and 1.3
are listed in the following table, release 1.2's from run grade_signoff
and release 1.3's from runs spare_signoff and release_1_3.

==================================  ====================  ====================  ====================
Target                              Required              Release 1.2           Release 1.3
==================================  ====================  ====================  ====================
Setup at SS (tile, core, flat)      833 ps clock          +30.6, +27.5, +31.9   +36.7, +71.5, +38.8
Hold at FF (tile, core, flat)       8 ps uncertainty      +4.2, +9.0, +5.6      +3.0, +8.1, +6.5
Tile clock latency at SS            150 to 230 ps         157.0 to 161.4 ps     160.9 to 169.1 ps
Skew, adjacent pins, insertion      100, 15, 595 ps       23.1, 1.3, 408.1 ps   46.7, 0.6, 416.6 ps
Utilization at floorplan            58%, 53%              57.84%, 53.07%        57.84%, 53.07%
Channels, keep-out                  10 um, empty          2.19 um, empty        2.19 um, empty
SLVT share (tile, top)              at most 32%           9.22%, 10.12%         6.98%, 3.28%
Static IR drop (tile, top, both)    1%, 2%, 3%            0.31, 0.88, 1.19%     0.38, 0.88, 1.26%
Tile views against flat             within 10 ps          2.3, 1.4, 0.8 ps      2.2, 1.2, 0.8 ps
Cells                               about 140,000         131,869               134,073
Spares (tile, top)                  at least 1%           none                  1.17%, 1.62%
Register reach (tile, top)          15 um, 40 um          none                  13.31, 28.81 um
Recovered cells at sign-off         reserve 76.0, 136.1   none                  80.3, 139.0 ps
AHB-Lite hold from the hclk pin     20 ps (section 12)    -34.0, -37.2 ps       +21.4, +19.9 ps
(own timing, FF view)
Power, workload at TT               none                  168.3 mW              167.7 mW
Coverage, mutants                   90%, 85%              100%, 27 and 29 of    100%, core 27 of 30,
                                                          30                    tile 29 of 30
==================================  ====================  ====================  ====================

3 Leakage
=========

Leakage of each level's own cells at TT and SS, measured on the final
layouts with ``scripts/leakage.tcl`` (run spare_build for the tile, run
spare_signoff, section 3, for the top), is listed in the following table.

============  ==============  ==============  ==============  ==============
Corner        Tile 1.2        Tile 1.3        Top 1.2         Top 1.3
============  ==============  ==============  ==============  ==============
TT            0.0143 mW       0.0110 mW       0.0171 mW       0.0076 mW
SS            0.1090 mW       0.0880 mW       0.1230 mW       0.0664 mW
============  ==============  ==============  ==============  ==============

The core with its eight tiles leaks 0.096 mW at TT, 27% less than release
1.2's 0.131 mW. Recovery kept every cell on a path below its margin
(92 ps tile, 181 ps top), so a later metal-only change can add one spare
gate to any recovered path.

4 Findings of the release 1.2 review
====================================

- H1, README. The README keeps the design, the picture, the releases,
  one targets table, the open items and the commands. Each release's
  history and tables stand in its release document.
- H2, CI. Bench, coverage and mutants run once for each distinct RTL and
  bench (four runs in place of five), beside the flow, and each level's
  early sign-off starts once its placed DEF is written. The tape-out
  levels are in, with their early runs. The time of CI alone is given in
  section 6.
- H3, grade simulation miss. The passes at 941 ps came from where the
  clk edges fell at the resets, not from margin, and the design writes no
  pass between the fabric reset's release and the first START
  (runs/grade_sim.rst, section 3). The target stays a listed miss.
- H4, bus input hold. The AHB-Lite inputs lost release 1.0's hold cells,
  not clock arrival (run input_hold). The tape-out core pads them at their
  ports to at least 20 ps from the hclk pin at FF in its own timing
  (specification, section 12): 21.4 ps in the flow, and 19.9 ps in its FF
  Liberty view (``scripts/view_input_hold.tcl``, run spare_signoff,
  section 3), where release 1.2's view read -37.2 ps.

5 Open items
============

- The AHB-Lite hold from the hclk pin in the FF Liberty view is 19.9 ps,
  0.1 ps under the input stage's aim of 20 ps, which the stage meets in
  its own timing (21.4 ps) before fill and recovery.
- The open items of release 1.2 hold as well (Garret-GEMM release 1.2,
  section 5), among them the listed miss of ``make gemm_core_1200-sim``.
- A metal-only change on a net that also carries a path below the
  recovery margin has only that path's own slack. The core's trial with
  the slowest spare, an XOR 34 um from its register, left 9.9 ps at
  sign-off on a path from the ``res_ready`` port that recovery had not
  touched (runs/spare_trial.rst, section 3).
- Not run: a trial that takes a spare flop, dynamic IR drop, test pattern
  generation and antenna checks.

6 Commands and CI
=================

``make signoff-1.3`` builds the tape-out levels after release 1.2, signs
them off, runs their own checks, the spoiled-input checks, the metal-only
trials and the views. ``make spare-TARGET`` runs a target of the tile and
core rules on the tape-out levels (spare-gemm_core-final,
spare-own-checks, spare-views into build/views-1.3). ``make
spare-trials`` runs both metal-only trials with their sign-off, and ``make
spare-trials-xor`` the trials with the slowest spare (tests/cases/
spare_trial_tile_xor.txt and spare_trial_core_xor.txt).

CI (``bash .ci/run``, a clean clone, an empty HOME) ran 45 of 46 steps in
616 s on commit 64717bd with nothing else running (run ci_spare); the
failing step, the tape-out tile's supply check, was mended in commit
f75d69a, and CI on commit 70cb576 then passed in 617 s. On commit b093be8,
after the release record, a clean clone with an empty HOME passed all 46
steps in 806 s with nothing else running (run ci_release_1_3); the
difference to 617 s was not traced. Release 1.2's CI had taken 1,453 s
alone (run ci_grade3).

7 Defects found after the release
=================================

The following defects of the RTL were found after this release and are
not mended in it (Garret-GEMM interface, section 2, and specification,
section 7), so release 1.3 is not a current release. Release 1.6 mends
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
