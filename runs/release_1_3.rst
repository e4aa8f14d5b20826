Release 1.3 sign-off from a clean checkout
==========================================

Run release_1_3 was ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a fresh
clone of commit f258918, with the build folder linked to an empty folder
and make started with an empty HOME. It built and signed off release 1.0,
release 1.1 as the ECO on release 1.0's core, release 1.2 (the 1200 MHz
grade) and release 1.3 (the grade's tape-out build) in turn, each level
from RTL to GDS with its whole sign-off run, the own checks and the views,
and for release 1.3 the spare check on a spoiled tile and both metal-only
trials with their sign-off. It ran for 10,132 s (169 minutes), and make's
exit status was 0, written by the shell that ran it:

::

  exit 0 seconds 10132

For about its first hour the working build ran beside it (the tape-out
core's sign-off, own checks, views, trials and timing histograms, 4 to 10
threads), so its run time is longer than the build alone needs. Make
printed no FAIL line but the three that the spare check must print on the
spoiled tile, followed by "the spare check failed the spoiled layout, as it
must".

This time the clone stood beside the locked limits, so the lock check ran
and passed at every level, one check more than in run release_1_2. The
record check, which compares each run's figures with ``runs/signoff.csv``,
passed at all seven levels.

1 Releases 1.0 to 1.2 rebuilt
-----------------------------

The final DEFs of all five earlier levels are byte-identical to those of
runs release_1_1d and release_1_2 (sha256 d2cf9375 for release 1.0's tile,
7f3af3ca for its core, 81f207c6 for release 1.1's ECO, ad0f50ad and
f987c8a1 for release 1.2's tile and core), although the layout scripts
that they share with release 1.3 gained steps since (the tile's clock root
buffer, the final stage's name, the spare share in the utilization
check), which only the tape-out levels' settings switch on. Every committed
picture was written again byte for byte: ``git status`` in the clone was
empty after the run. Their sign-off runs ended as follows.

::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_progress: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200: 31 passed; not applicable: antenna, rebuilt, faults

Their own checks printed the figures of their release documents again (for
release 1.2: SLVT 9.22% and 10.12%, cells 131,869, tile latency 157.0 to
161.4 ps, skew 23.1 ps, flat setup +31.9 ps at SS and hold +5.6 ps at FF).

2 Release 1.3
-------------

Both tape-out levels ended SIGNOFF PASS, each with its frozen table of
ports, pins, pin order and outline unchanged against release 1.2's level.

::

  SIGNOFF PASS gemm_tile_1200_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200_spare: 31 passed; not applicable: antenna, rebuilt, faults

Their final DEFs are byte-identical to those of the working build signed
off in run spare_signoff (sha256 9e1c9648 for the tile and 7358d090 for the
core, the core of section 3 of that record), and every slack, IR, power
and frozen figure of their excerpts equals that run's. The excerpts in
``signoff/reports/`` are now this run's. The worst slacks are listed in the
following table (setup / hold, ps; capture and shift at SS for setup and at
FF for hold).

========  ====================  ====================
Mode      gemm_tile_1200_spare  gemm_core_1200_spare
========  ====================  ====================
func SS   36.7 / 19.8           71.5 / 30.2
func TT   249.4 / 12.4          177.0 / 14.0
func FF   283.4 / 3.0           229.9 / 8.1
capture   2725.2 / 3.0          250.7 / 8.1
shift     2725.2 / 3.0          250.7 / 8.1
========  ====================  ====================

The own checks (``make spare-own-checks``) passed and printed: utilization
57.84% and 53.07% at the floorplan, channels 2.19 um, keep-out empty, SLVT
6.98% and 3.28%, cells 134,073, IR 0.38%, 0.88% and 1.26% together, tile
latency 160.9 to 169.1 ps, insertion 416.6 ps, skew 46.7 ps at SS, adjacent
tile clock pins 0.6 ps, flat func setup +38.8 ps at SS and hold +6.5 ps at
FF, tile views within 2.2, 1.2 and 0.8 ps of flat timing, spares 1.17% and
1.62% with reach 13.31 and 28.81 um, and every recovered cell at sign-off
at least 80.3 ps (tile) and 139.0 ps (top) against reserves of 76.0 and
136.1 ps. Both levels shifted 256 bits through every chain with the spare
flops, and ``build/views-1.3`` was read back.

Both metal-only trials (the spare buffers of tests/cases/spare_trial_tile.txt
and spare_trial_core.txt) rerouted three nets each and ended SIGNOFF
PARTIAL with the four checks asked for passed; their final DEFs equal the
working build's (930fa363 and e14bb7c4), with the level's worst setup at
36.7 and 67.9 ps and hold at 3.0 and 8.1 ps (run spare_trial).

3 Not run here
--------------

``make spare-trials-xor`` (run spare_trial, section 3), ``make
spare-check-recovery-bad`` (run spare_checks_bad) and
``make gemm_core_1200-sim`` are not part of ``make signoff``. Nor are
dynamic IR, test pattern generation and antenna checks, as for the earlier
releases.
