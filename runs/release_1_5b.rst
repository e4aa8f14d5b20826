Release run of release 1.5
==========================

Run release_1_5b was ``make signoff`` in a fresh clone of commit 435b6c9
beside the locked limits, with the build folder linked to an empty folder
and make started with an empty HOME, at the defaults (``THREADS=8``,
``SIGNOFF_CORES=4``). It is the record of release 1.5. The commit has
both mends of run release_1_5: a core sign-off run asks for 16 GB, so two
run at a time, and the 1.5 tile trial names the D net of the tile without
rank 4. CI ran beside it for its first 24 minutes (run ci_release_1_5b:
``bash .ci/run`` in a clean clone of the same commit with an empty HOME,
72 of 72 steps passed in 1,462 s).

1 Builds
--------

Every build step passed, and every final DEF equals the records of runs
release_1_4 and release_1_5 (sha256, first eight digits)::

  gemm_tile d2cf9375             gemm_core 7f3af3ca
  gemm_core_progress 81f207c6    gemm_tile_1200 ad0f50ad
  gemm_core_1200 f987c8a1        gemm_tile_1200_spare 9e1c9648
  gemm_core_1200_spare 7358d090  gemm_core_1200_metal 3815e638
  gemm_tile_1200_low_power 9abfe74d
  gemm_core_1200_low_power f8369609

Release 1.5's tile trial wrote ``7_1_metal.def`` c1458572, as in run
zero_operand, section 4.

2 Sign-off runs
---------------

Every sign-off run passed, as the steps' logs print them. Release 1.5's
two ran with the record check against ``runs/signoff.csv`` and read the
figures of runs zero_operand and port_lift (tile 7.747 mW, setup +24.0 ps,
hold +5.7 ps; core 153.76 mW, setup +52.1 ps, hold +9.8 ps)::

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

The core runs took 3,028 to 3,573 s each at ``-j 4`` with two side by
side, and the tile runs 985 to 1,099 s.

3 The other steps
-----------------

Every other step passed: the own checks of each release, release 1.3's
two trials and release 1.5's tile trial (each SIGNOFF PARTIAL with its
four checks passed, as they must be), the simulator runs of releases 1.4
and 1.5, the views of every release, and release 1.5's power report.
``git status`` was clean in the clone at the end, so the generated files
and pictures came out as committed.

The run ended after 17,823 s with make's exit status 0, written by the
shell that ran it::

  peak load 33.7, peak memory in use 35.0 GB, 595 samples
  steps ran from first start to last end in 17820 s
  make signoff: every step passed
  exit 0 seconds 17823

The memory figure is the machine's, which also held the working build's
runs of release 1.6 (run mend) for part of the time. The core sign-off runs
waited for one another two at a time, as commit e32a319 asks, and no step
was stopped.
