Release 1.2 sign-off from a clean checkout
==========================================

Run release_1_2 was ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a fresh
clone of commit 24969af, with the build folder linked to an empty folder
and make started with an empty HOME. It built and signed off release 1.0,
then release 1.1 as the ECO on release 1.0's core, and then release 1.2,
the 1200 MHz grade, from RTL to GDS at both levels, with each level's
whole sign-off run, the own checks and the views of every release. It ran
for 8,350 s (139 minutes), and make's exit status was 0, written by the
shell that ran it:

::

  exit 0 seconds 8350

Two CI runs shared the machine with it for about 50 minutes (section 4),
so its run time is longer than the build alone needs. Make printed no
FAIL line.

1 Releases 1.0 and 1.1 rebuilt
------------------------------

The final DEFs of release 1.0's tile and core and of release 1.1's ECO are
byte-identical to those of run release_1_1d (sha256 d2cf9375, 7f3af3ca and
81f207c6), and every committed picture was written again byte for byte.
Their sign-off runs ended as follows.

::

  SIGNOFF PASS gemm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_progress: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone stood in a folder without the locked files beside it, so the lock
check had nothing to compare and counted as not applicable, one check fewer
than in run release_1_1d. In the working copy it passed for every level,
the grade's included (run grade_signoff). The record check, which compares
each run's figures with ``runs/signoff.csv``, passed at all five levels.

2 Release 1.2
-------------

Both grade levels ended SIGNOFF PASS, the core with its frozen table of
ports, pins, pin order and outline unchanged against release 1.1's core.

::

  SIGNOFF PASS gemm_tile_1200: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults

Their final DEFs are byte-identical to those of run grade_signoff (sha256
ad0f50ad for the tile and f987c8a1 for the core), and every check line,
slack, frozen, IR and power figure of their excerpts equals that run's.
The excerpts in ``signoff/reports/`` are now this run's. The worst slacks
are listed in the following table (setup / hold, ps).

========  ===============  ================
Mode      gemm_tile_1200   gemm_core_1200
========  ===============  ================
func SS   30.6 / 18.6      27.5 / 29.6
func TT   238.3 / 9.6      150.3 / 14.8
func FF   281.0 / 4.2      215.4 / 9.0
capture   2689.3 / 4.2     297.7 / 9.0
shift     2689.3 / 4.2     297.7 / 9.0
========  ===============  ================

Capture and shift are given at SS for setup and at FF for hold. The own
checks of the grade (``make grade-own-checks``) printed the figures of the
README's table: utilization 57.84% and 53.07% at the floorplan, channels
2.19 um, keep-out empty, SLVT 9.22% and 10.12%, cells 131,869, IR 0.31%,
0.88% and 1.19% together, tile latency 157.0 to 161.4 ps, insertion
408.1 ps, skew 23.1 ps at SS and 24.6 ps at FF, adjacent tile clock pins
1.3 ps, flat func setup +31.9 ps at SS and hold +5.6 ps at FF, and the tile
views within 2.3, 1.4 and 0.8 ps of flat timing. Both grade levels shifted
256 bits through every chain, and ``build/views-1.2`` was read back.

3 Not run here
--------------

``make gemm_core_1200-sim``, release 1.1's bench at 833 ps, is not part of
``make signoff``; it fails two of its runs (runs/grade_sim.rst). Nor are
dynamic IR, test pattern generation and antenna checks, as for the earlier
releases.

4 CI
----

The CI script (``bash .ci/run``, 4 threads, empty HOME, a clean clone)
passed 38 of 38 steps on commit 1682573 in 1,848 s (run ci_grade), with the
nine sign-off steps in series, and on commit 651a908, which runs them three
at a time, in 1,169 s (run ci_grade2). Both ran beside this run. Run
ci_grade3, on commit bd8abf3 after this run had ended, passed 38 of 38 steps
in 1,453 s with nothing else running, so the steps' time varies by some
minutes from run to run and was not traced further.
