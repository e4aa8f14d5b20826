First release run with release 1.5's steps
===========================================

Run release_1_5 was ``make signoff`` in a fresh clone of commit 06eeb2e
beside the locked limits, with the build folder linked to an empty folder
and make started with an empty HOME, at the defaults (``THREADS=8``,
``SIGNOFF_CORES=4``). It was the first run of all six releases' steps. It
did not give a release: the kernel stopped two core sign-off runs for
lack of memory, and the tile's metal-only trial of release 1.5 failed. CI
ran beside it for its first 17 minutes (run ci_low_power_c: ``bash
.ci/run`` in a clean clone of the same commit with an empty HOME, 72 of 72
steps passed in 1,040 s).

1 Builds
--------

Every build step passed, and every final DEF equals the earlier records:
releases 1.0 to 1.4 those of run release_1_4 and run signoff_steps_c,
release 1.5 those of the working build of runs zero_operand and
port_lift::

  gemm_tile d2cf9375             gemm_core 7f3af3ca
  gemm_core_progress 81f207c6    gemm_tile_1200 ad0f50ad
  gemm_core_1200 f987c8a1        gemm_tile_1200_spare 9e1c9648
  gemm_core_1200_spare 7358d090  gemm_core_1200_metal 3815e638
  gemm_tile_1200_low_power 9abfe74d
  gemm_core_1200_low_power f8369609

2 Memory
--------

From 19:11 three core sign-off runs ran side by side (releases 1.0, 1.2
and 1.3), each holding 12 GB of the step pool. The machine's memory in use
reached 47.2 GB at 19:17:13 (``build/make-signoff/load.tsv``), and the
kernel killed a process of release 1.3's core run at 19:17:23 and one of
release 1.2's at 19:20:54 (``Out of memory: Killed process``, exit -9 in
the step log). Both steps failed, and so did the steps behind them.
Commit e32a319 has a core sign-off run ask for 16 GB, so that two run at
a time.

3 Trial
-------

Release 1.5's tile trial failed its equivalence check on one register,
since its change list named a net of the tile with the zero-operand
gating. Commit 636e7a0 mends the list (run zero_operand, section 4).

The run ended after 8,722 s with make's exit status 2, written by the
shell that ran it::

  steps ran from first start to last end in 8719 s
  FAIL make signoff: a step failed or did not run
  exit 2 seconds 8722

4 Sign-off runs that ended
--------------------------

The sign-off runs that ended are these, as the run's summary printed
them. Release 1.5's two passed with the
record check against ``runs/signoff.csv`` and read the working build's
figures (tile 7.747 mW, setup +24.0 ps, hold +5.7 ps; core 153.76 mW,
setup +52.1 ps, hold +9.8 ps).

::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_progress: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_tile_1200_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200_metal: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200_low_power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200_low_power: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.5's own checks, simulator runs (92 as they must be), views and
power report passed with the figures of run low_power_checks, section 4,
and run power_report_1_5, section 5, and the generated files and pictures
came out as committed (``git status`` clean in the clone). Release 1.3's
trials (both SIGNOFF PARTIAL with their four checks passed), the own
checks of releases 1.0, 1.1 and 1.4, release 1.4's simulator runs and the
views of every release passed as well. The own checks of releases 1.2
and 1.3 failed, each on the missing report of its stopped sign-off run
(``FAIL no build/signoff/gemm_core_1200_spare_full/report.json``).

5 Not done
----------

The core sign-off runs of releases 1.2 and 1.3 did not end, so this run
signs off neither. A run of ``make signoff`` on a commit with both mends is
still to come.
