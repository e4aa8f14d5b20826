Release run of releases 1.6 and 1.7
===================================

Run release_1_7 was ``make signoff`` in a fresh clone of commit 9cc1579
beside the locked limits, with the build folder linked to an empty folder
and make started with an empty HOME, at the defaults (``THREADS=8``,
``SIGNOFF_CORES=4``). It is the record of releases 1.6 and 1.7, and the
first run of all eight releases' steps. Nothing else ran on the machine.
The run ended after 13,292 s with make's exit status 0, written by the
shell that ran it::

  peak load 20.4, peak memory in use 37.3 GB, 444 samples
  steps ran from first start to last end in 13289 s
  make signoff: every step passed
  exit 0 seconds 13292

``git status`` was clean in the clone at the end, so the generated files
and pictures, release 1.7's layout picture among them, came out as
committed.

1 Builds
--------

Every build step passed, and every final DEF equals the earlier records
(sha256, first eight digits): releases 1.0 to 1.5 those of run
release_1_5b, release 1.6 that of run mend (commit 0451137) and release
1.7 that of run metal_mend (commit 436cc2a)::

  gemm_tile d2cf9375             gemm_core 7f3af3ca
  gemm_core_progress 81f207c6    gemm_tile_1200 ad0f50ad
  gemm_core_1200 f987c8a1        gemm_tile_1200_spare 9e1c9648
  gemm_core_1200_spare 7358d090  gemm_core_1200_metal 3815e638
  gemm_tile_1200_low_power 9abfe74d
  gemm_core_1200_low_power f8369609
  gemm_core_1200_low_power_mend c08abd75
  gemm_core_1200_metal_mend 7ea9ca2d

Release 1.7's DEF comes from release 1.4's metal-only stage run a second
time on a new build, so that stage repeats byte for byte. The trials wrote
``7_1_metal.def`` as before: release 1.3's tile 930fa363 and core
e14bb7c4, release 1.5's tile c1458572.

2 Sign-off runs
---------------

Every sign-off run passed, as the steps' logs print them, each with the
lock check and the record check, which compares its figures with
``runs/signoff.csv``::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_progress: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200_spare: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_1200_metal: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200_low_power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200_low_power: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_1200_low_power_mend: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_1200_metal_mend: 31 passed; not applicable: antenna, rebuilt, faults

The runs of releases 1.6 and 1.7 compared their figures with the rows
that runs mend and metal_mend had written, and read them again::

  gemm_core_1200_low_power_mend: setup_slack_ns=0.064917 hold_slack_ns=0.006786 power_mw=153.89
      synth_cells=10690 bench_accept_pct=96.2, mutants 27 of 30
  gemm_core_1200_metal_mend: setup_slack_ns=0.062534 hold_slack_ns=0.008 power_mw=167.67
      synth_cells=11799 bench_accept_pct=96.2, mutants 27 of 30

The three trials ended SIGNOFF PARTIAL with the four checks they ask for
passed, as they must. The core runs took 1,999 to 2,262 s each at 4
cores, two side by side, and the tile runs 584 to 971 s.

3 The other steps
-----------------

Every other step passed: the own checks of each release (with the spare
check failing its spoiled layouts and change lists, as it must), the
trials, the simulator runs of releases 1.4 to 1.7, the views of every
release and release 1.5's power report. The own checks of releases 1.6
and 1.7 printed the figures of runs mend and metal_mend:

- 1.6: cells 127,460; flat setup +26.0 ps at SS, hold +7.2 ps at FF; IR
  drop 0.40%, 0.89%, 1.29%; tile latency 169.3 to 175.0 ps at SS,
  insertion 435.3 ps, skew 45.0 ps; top spares' reach 30.35 um; recovered
  cells 84.0 and 174.0 ps against reserves of 76.0 and 136.1 ps.
- 1.7: cells 134,073; flat setup +38.8 ps at SS, hold +6.5 ps at FF; IR
  drop 0.38%, 0.88%, 1.26%; tile latency 160.9 to 169.1 ps at SS,
  insertion 416.5 ps, skew 46.9 ps, adjacent tile pins 0.6 ps; 356 spares
  left at the top (1.48%), reach 91.42 um (``hresp_q``, reported); recovered
  cells 80.3 and 139.0 ps; new paths setup +67.2 ps at SS, hold +15.1 ps
  at FF.

The simulator steps of releases 1.6 and 1.7 passed 97 runs each, among
them the bench patches' tests on the unmended RTL (``mend-before`` on
release 1.5's, ``metal-mend-before`` on release 1.4's), each of which
printed the report it must: the late and alternate-cycle hosts stall the
first job, a ready falls with no transfer, and the pass strobe check finds
2 bits moving at the first pass. Releases 1.4 and 1.5 passed 83 and 92
runs.

4 Steps
-------

The steps are listed in the following table as the run's summary printed
them, with the cores each was given, the cores its processes kept busy on
average and its largest process's memory.

================  ======  =====  =====  ==========
Step              s       Cores  Busy   Largest GB
================  ======  =====  =====  ==========
1.0-tile-build    35      8      1.9    0.6
1.0-tile-signoff  584     4      4.3    2.2
1.0-core-build    136     8      2.0    1.5
1.0-core-signoff  2,117   4      4.1    11.4
1.0-checks        995     2      1.5    1.8
1.0-views         161     8      1.5    1.1
1.1-build         111     8      1.4    1.9
1.1-signoff       2,071   4      4.2    11.1
1.1-checks        1,053   2      1.5    1.8
1.1-views         175     8      1.5    1.1
1.2-tile-build    55      8      1.6    0.7
1.2-tile-signoff  633     4      4.2    2.7
1.2-core-build    152     8      1.8    1.6
1.2-core-signoff  2,262   4      3.7    10.9
1.2-checks        1,060   2      1.5    1.9
1.2-views         166     8      1.4    1.2
1.3-tile-build    71      8      1.5    0.7
1.3-tile-signoff  971     4      3.0    2.8
1.3-core-build    187     8      1.7    1.5
1.3-core-signoff  2,055   4      4.2    11.8
1.3-checks        1,305   2      1.5    1.9
1.3-trials        540     8      3.5    7.8
1.3-views         188     8      1.4    1.2
1.4-build         79      8      1.2    2.2
1.4-signoff       2,003   4      4.2    13.4
1.4-checks        1,287   2      1.5    1.9
1.4-sim           339     2      1.4    0.5
1.4-views         229     8      1.4    1.2
1.5-tile-build    58      8      1.5    0.7
1.5-tile-signoff  665     4      4.1    2.8
1.5-core-build    221     8      1.5    1.5
1.5-core-signoff  2,249   4      3.7    11.0
1.5-checks        1,299   2      1.4    1.9
1.5-trials        134     8      3.2    2.1
1.5-sim           380     2      1.5    0.4
1.5-views         226     8      1.4    1.3
1.5-power         450     2      1.2    2.4
1.6-core-build    185     8      1.7    1.5
1.6-core-signoff  1,999   4      4.2    13.5
1.6-checks        1,086   2      1.5    1.9
1.6-sim           368     2      1.4    0.4
1.6-views         266     8      1.3    1.2
1.7-build         78      8      1.2    2.2
1.7-signoff       2,022   4      4.2    13.7
1.7-checks        1,268   2      1.4    1.9
1.7-sim           375     2      1.3    0.4
1.7-views         207     8      1.4    1.2
================  ======  =====  =====  ==========

The builds ran from 14:14 to 14:38 UTC, one at a time, and no sign-off
run started before 14:34, since a waiting build of 8 cores holds back
every lower step. The eight core runs then ran two at a time from 14:48
to 17:20, and while one of them still waited, no own check, simulator run
or view could start: from 15:38 to 16:45 the steps held 8 of the machine's
15 cores, and the load averaged 8.5 (at most 11.2). The own checks, simulator runs and
views ran from 16:45 to 17:56. The schedule is left as it is; the faults
of run signoff_steps (runs/signoff_steps.rst, section 3) stand.

5 CI
----

CI on commit 9cc1579 (``bash .ci/run`` in a clean checkout) had passed in
1,737 s when that commit landed, before this run; it did not run beside
it. After the run, ``bash .ci/run`` in a clean clone of commit 42f490e,
which adds this record and the documents of the release, with an empty
HOME, passed 89 of 89 steps in 1,074 s with the machine otherwise idle
(run ci_release_1_7).
