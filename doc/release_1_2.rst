=======================
Garret-GEMM release 1.2
=======================

1 Release
=========

Release 1.2 is the 1200 MHz grade of release 1.1. It has release 1.1's
function (PROGRESS at 0x18, ID.VERSION 0x02) and is built anew from release
1.1's RTL at both levels, ``gemm_tile_1200`` and ``gemm_core_1200``, with
the compute clock at 833 ps at SS (Garret-GEMM core specification, section 11, and
Garret-GEMM design review, section "Review of the 1200 MHz grade", rows Q1
to Q10). The grade keeps the released tile's and core's outline, ports,
pins and pin order, which sign-off's frozen check holds against them, so it
drops into release 1.1's place on the chip. Placement, clock trees and
routing are new, SLVT is allowed up to 32% of each level's cells, and no
RTL change was needed (runs/grade_trial.rst). Releases 1.0 and 1.1 still
rebuild byte for byte. What differs between the grades at the chip's
boundary is given in the Garret-GEMM chip integration notes, section 8.

The figures below come from the grade's sign-off runs and own checks (run
grade_signoff, runs/grade_signoff.rst). ``make signoff`` from a clean
checkout of commit 24969af (run release_1_2, runs/release_1_2.rst) built
all three releases and ended with exit status 0 after 8,350 s (139
minutes), with the same DEFs, verdicts and figures. Two CI runs went on
beside it for about 50 minutes, so its run time is longer than the build
alone needs. The final DEFs of release 1.0's tile and core and of
release 1.1's ECO were byte-identical to those of run release_1_1d, and
every committed picture was written again byte for byte. Both grade levels
ended SIGNOFF PASS, every own check passed, and signoff/pending is empty.

::

  SIGNOFF PASS gemm_tile_1200: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check counted as not applicable because the clone stood in a
folder without the locked files beside it. In the working copy it passed
for every level (run grade_signoff). The SRAM-based timing, power and IR
figures are estimates, as for release 1.1.

The routed core of the grade is shown below (``make
grade-gemm_core-layout-image``, run grade_signoff). The tile column lies on
the east, the accumulator SRAMs in two facing columns on the west under the
thermal keep-out, the activation SRAMs below them and the weight SRAMs at
the foot, as in releases 1.0 and 1.1.

.. image:: images/gemm_core_1200_layout.png
   :alt: Routed core of the 1200 MHz grade
   :width: 240px

2 Measured targets
==================

The targets and the figures of both grades are listed in the following
table, release 1.1's from run release_1_1b and the grade's from run
grade_signoff.

+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Target                 | Required           | Release 1.1            | Release 1.2 (grade)      | Run                          |
+========================+====================+========================+==========================+==============================+
| Compute clock, setup   | 941 ps (1.1), 833  | tile +42.5 ps, core    | tile +30.6 ps, core      | grade_signoff: sign-off,     |
| at SS                  | ps (1.2)           | +81.6 ps, flat +44.3   | +27.5 ps, flat +31.9 ps  | make grade-flat-timing       |
|                        |                    | ps                     |                          |                              |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Hold at FF             | 8 ps uncertainty   | tile +7.25 ps, core    | tile +4.2 ps, core +9.0  | grade_signoff                |
|                        |                    | +8.0 ps, flat +8.1 ps  | ps, flat +5.6 ps         |                              |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Fabric clock, scan     | 2.0 ns             | met, every chain       | met, every chain shifts  | grade_signoff: sign-off,     |
| shift                  | asynchronous, 5.0  | shifts 256 bits        | 256 bits                 | make                         |
|                        | ns                 |                        |                          | grade-gemm_core-scan-shift   |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Data port and AHB-Lite | 380 ps, 1.0 ns     | met                    | met                      | grade_signoff: core sign-off |
| budgets                |                    |                        |                          |                              |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Tile clock latency     | 150 to 230 ps at   | 162.1 to 171.2 ps      | 157.0 to 161.4 ps        | grade_signoff: make          |
|                        | SS                 |                        |                          | grade-check-latency          |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Skew, adjacent tile    | 100 ps, 15 ps, 595 | 38.8 ps, 1.2 ps, 400.1 | 23.1 ps, 1.3 ps, 408.1   | grade_signoff: make          |
| pins, insertion        | ps                 | ps at SS               | ps at SS                 | grade-check-clock            |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Utilization at         | tile 58%, top 53%  | 58.05%, 53.00%         | 57.84%, 53.07%           | grade_signoff: make          |
| floorplan              |                    |                        |                          | grade-check-utilization      |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Outline, ports, pins,  | as released        | as released            | unchanged (frozen, 0     | grade_signoff: sign-off      |
| pin order              |                    |                        | changes)                 | frozen                       |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Channels, keep-out     | 10 um, nothing on  | 2.19 um, none          | 2.19 um, none, abstract  | grade_signoff: own checks,   |
|                        | M1 to M5           |                        | open below M6            | make grade-views             |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| SLVT share             | at most 32% a      | 0%, 0%                 | tile 9.22%, top 10.12%   | grade_signoff: make          |
|                        | level              |                        |                          | grade-check-slvt             |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Static IR drop         | 1% tile, 2% top,   | 0.30%, 0.79%           | 0.31%, 0.88%, 1.19%      | grade_signoff: sign-off,     |
|                        | 3%                 |                        | together                 | make grade-check-ir          |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Tile Liberty against   | within 10 ps       | 1.9, 1.2, 0.8 ps (SS,  | 2.3, 1.4, 0.8 ps (SS,    | grade_signoff: make          |
| flat timing            |                    | TT, FF)                | TT, FF)                  | grade-model-compare          |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Accepted vectors, 16   | at least 95%       | 96.2%                  | 96.2%                    | grade_signoff: bench         |
| passes of 64           |                    |                        |                          | test=workload                |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Cells                  | about release      | 139,533 (8 x 14,709 +  | 131,869 (8 x 14,161 +    | grade_signoff: make          |
|                        | 1.1's              | 21,861)                | 18,581)                  | grade-check-cells            |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Power, workload at TT  | none               | 156.7 mW               | 168.3 mW                 | grade_signoff: sign-off      |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+
| Bench coverage and     | 90%, 85%           | 100%, 27 of 30, 20 of  | 100%, core 27 of 30, 20  | grade_signoff: sign-off      |
| mutants                |                    | 20                     | of 20, tile 29 of 30     |                              |
+------------------------+--------------------+------------------------+--------------------------+------------------------------+

The worst slacks of run release_1_2 at both grade levels are listed in the
following table (setup / hold, ps). Capture and shift are given at SS for
setup and at FF for hold.

========  ===============  ================
Mode      gemm_tile_1200   gemm_core_1200
========  ===============  ================
func SS   30.6 / 18.6      27.5 / 29.6
func TT   238.3 / 9.6      150.3 / 14.8
func FF   281.0 / 4.2      215.4 / 9.0
capture   2689.3 / 4.2     297.7 / 9.0
shift     2689.3 / 4.2     297.7 / 9.0
========  ===============  ================

3 Power
=======

At 833 ps the core draws 168.3 mW at TT on test=workload, 7.4% more than
release 1.1's 156.7 mW at 941 ps, nearly all of it the faster clock. Each
grade tile draws 7.68 mW in its own run (6.90 mW in release 1.1), of which
0.016 mW is leakage against 0.005 mW, since 9.2% of its cells are SLVT. The
core's own leakage at TT is 1.31 mW against 1.30 mW. Leakage at SS is
several times that at TT (run grade_signoff).

4 Findings of the release 1.1 review
====================================

The findings G1 to G4 of the review of release 1.1, and where the grade
stands on each, are listed below.

- G1, flow aim. The grade's stages before routing time as sign-off does,
  on the Liberty tables alone with no crosstalk, share or stacked-input
  term and fixed port delays, each part with its reason in the settings
  and the layout hook. From the tree on they lie within 22 ps of sign-off
  at the top and 9 ps at the tile, where release 1.0's read 99 to 135 ps
  low at the top (runs/grade_signoff.rst, section 4).
- G2, scan. The grade is built from RTL, and its flops with an
  asynchronous clear stay off the chains as in release 1.0, since ASAP7's
  scan flop has none. The Garret-GEMM chip integration notes (section 8)
  list them and say that no fault coverage was computed.
- G3, crossing bounds. The crossing and reset bounds are re-derived at
  833 ps (Garret-GEMM core specification, section 11), and the grade's
  constraints bound every path between clk and hclk, and from the resets,
  to 833 ps.
- G4. test=progress's reset sweep with a late START synchronizer stays a
  listed miss, unchanged while the bench is locked.

5 Open items
============

Nothing stands in signoff/pending. The open items of release 1.1 hold for
the grade as well (the three core mutants and one tile mutant that survive
the draw, the three reset crossings of scheme "other", the reset ports'
Liberty optimism, the shift-mode comparison of the tile views, the listed
miss of test=progress, the pass count's wrap from a preset only, and what
was not run), with the following figures of the grade (Garret-GEMM release
1.1, section 5).

- The core's Liberty views read ``hresetn`` up to 251.6 ps optimistic at
  SS (260.5 ps in release 1.1, make grade-views).
- Counted from the core's hclk pin, ``hready`` has -27.9 ps of hold at FF
  in the core's own timing and -37.2 ps in its Liberty view. From the
  constraints' reference register sign-off finds no hold miss (Garret-GEMM
  chip integration notes, section 8).
- The tile's hold at FF is 4.2 ps and the flat hold 5.6 ps, less than
  release 1.1's 7.25 and 8.1 ps.
- The four-state check of the locked bench runs at its built-in 941 ps
  clock, not at 833 ps.
- Listed miss: ``make gemm_core_1200-sim``, release 1.1's bench runs at
  833 ps, passes 77 of 79 runs and fails test=reset_fabric with the pass
  count preset to 131,064 and 131,071, where the first START after the
  fabric reset takes its base one hclk edge before the preset reaches the
  total register (runs/grade_sim.rst). No pass can be written in that
  window in the design, but the bench is locked, so the target fails and
  stays out of CI and ``make signoff``.

Dynamic IR drop, test pattern generation and antenna checks were not run,
as for the earlier releases.

6 Commands
==========

``make signoff-1.2`` builds the grade after release 1.1, and ``make
grade-TARGET`` runs a target of the tile and core rules on the grade's
levels. The make targets of the grade are listed in the following table.

+----------------------------+--------------------------------------------------------------------+
| Command                    | What it does                                                       |
+============================+====================================================================+
| make signoff-1.2           | both grade levels to GDS, their whole sign-off runs, own checks    |
|                            | and views                                                          |
+----------------------------+--------------------------------------------------------------------+
| make grade-TARGET          | a target of the tile and core rules, own checks or views on the    |
|                            | grade's levels, such as grade-gemm_core-final, grade-own-checks    |
|                            | and grade-views (into build/views-1.2/)                            |
+----------------------------+--------------------------------------------------------------------+
| make gemm_tile_1200-paths, | the worst setup path of each path class of the placed grade levels |
| make gemm_core_1200-paths  |                                                                    |
+----------------------------+--------------------------------------------------------------------+
| make gemm_tile_1200-equiv  | equivalence of the grade's placed tile netlist and its RTL         |
+----------------------------+--------------------------------------------------------------------+
| make gemm_core_1200-sim    | release 1.1's bench runs at 833 ps, outside CI and make signoff    |
|                            | (section 5)                                                        |
+----------------------------+--------------------------------------------------------------------+

7 CI
====

CI runs the grade's tile through global placement with its checks and
equivalence, its core through placement, and the sign-off bench, mutant and
early steps of both grade levels. Its runs of release 1.2, each from a clean
clone with an empty HOME at 4 threads, are listed in the following table
(runs/release_1_2.rst, section 4). The steps' time varies by some minutes
from run to run and was not traced further.

=========  =======  ========  ======================  ==========================================================
Run        Commit   Passed    Time                    Conditions
=========  =======  ========  ======================  ==========================================================
ci_grade   1682573  38 of 38  1,848 s                 the nine sign-off steps in series, beside run release_1_2
ci_grade2  651a908  38 of 38  1,169 s (19.5 minutes)  the sign-off steps three at a time, beside run release_1_2
ci_grade3  bd8abf3  38 of 38  1,453 s (24.2 minutes)  the sign-off steps three at a time, nothing else running
=========  =======  ========  ======================  ==========================================================

8 Defects found after the release
=================================

The following defects of the RTL were found after this release and are
not mended in it (Garret-GEMM interface, section 2, and specification,
section 7), so release 1.2 is not a current release. Release 1.6 mends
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
