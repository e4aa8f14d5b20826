Release 1.4 sign-off from a clean checkout
==========================================

Run release_1_4 was ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a fresh
clone of commit 5647672, beside the locked limits, with the build folder
linked to an empty folder and make started with an empty HOME. It built
and signed off releases 1.0 to 1.3 as in run release_1_3, and then release
1.4: the metal-only change on release 1.3's final core, its whole sign-off
run, its own checks, the spare check on spoiled change lists, the new
paths, the registers below the spare reserve, the simulator runs and the
views. It ran for 15,117 s (252 minutes), and make's exit status was 0,
written by the shell that ran it:

::

  exit 0 seconds 15117

For its first 25 minutes the working build ran beside it (the 1.4 core's
own checks and simulator runs, 6 threads), and CI ran beside it for 14
minutes (run ci_metal), so its run time is longer than the build alone
needs. Make printed no FAIL line but the three that the spare check must
print on the spoiled tile and the three that it must print on the two
spoiled change lists of release 1.4, each followed by its "as it must"
line. The lock check and the record check, which
compares each run's figures with ``runs/signoff.csv``, passed at all eight
levels.

1 Releases 1.0 to 1.3 rebuilt
-----------------------------

Every final DEF of the earlier levels and of both metal-only trials is
byte-identical to run release_1_3's (sha256 d2cf9375, 7f3af3ca, 81f207c6,
ad0f50ad, f987c8a1, 9e1c9648, 7358d090, trials 930fa363 and e14bb7c4).
Their sign-off runs ended as follows, the trials SIGNOFF PARTIAL with the
four checks asked for passed.

::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_progress: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS gemm_tile_1200_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200_spare: 31 passed; not applicable: antenna, rebuilt, faults

The sign-off of ``gemm_core_1200_spare`` proved release 1.3's routed core
equal to the synthesis of release 1.1's patched RTL (equiv 6 of 6), the
base of release 1.4's patch (design review, row W2).

2 Release 1.4
-------------

The change's final DEF is byte-identical to the working build's of run
metal_signoff (sha256 3815e638), and its sign-off passed every check:

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 65 s
  PASS  frozen       5 of 5 items passed, 172 s
  PASS  crossings    15 of 15 items passed, 289 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gemm_core_1200_metal: 31 passed; not applicable: antenna, rebuilt, faults

Every slack, IR, power, frozen and goal figure of its excerpt equals run
metal_signoff's (setup +71.5 ps at SS, hold +8.1 ps at FF, 167.7 mW, no
cell added, removed, moved or resized, 26 nets rerouted), and the excerpt
in ``signoff/reports/`` is now this run's.

The rest of ``make signoff-1.4`` printed run metal_signoff's figures
again: the own checks passed (flat func setup +38.8 ps at SS and hold
+6.5 ps at FF, skew 46.7 ps, cells 134,073, IR 0.38%, 0.88% and 1.26%,
recovered cells at least 80.3 and 139.0 ps, twelve spares taken on their
listed nets and 373 left), the spare check failed both spoiled change
lists, the new paths read +192.8 ps of setup at SS and +32.7 ps of hold
at FF at worst, 205 tile and 259 core registers lay below the spare
reserve, ``make metal-sim`` passed its 83 runs, the scan shift passed all
nine chains, and ``build/views-1.4`` was read back with the core's
abstract equal to release 1.3's and the reset ports' figures of the
integration notes, section 10.3. The generated lists
``doc/metal_reach_tile.txt`` and ``doc/metal_reach_core.txt`` and the
picture came out byte for byte as committed.

3 Not run here
--------------

``make spare-trials-xor``, ``make spare-check-recovery-bad`` and ``make
gemm_core_1200-sim`` are not part of ``make signoff``, nor are dynamic IR,
test pattern generation and antenna checks.
