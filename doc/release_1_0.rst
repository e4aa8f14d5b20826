=======================
Garret-GEMM release 1.0
=======================

1 Release
=========

Release 1.0 is the first release of Garret-GEMM. The core ``gemm_core``
holds eight copies of the hardened tile ``gemm_tile`` and ten single-port
SRAMs, and both levels are signed off for a compute clock of 941 ps at the
slow corner. The RTL is frozen from commit 30ea13c on (Garret-GEMM core
specification, section 10), and the later releases leave release 1.0's
RTL, testbench and scripts as they are.

The release's figures come from run release (runs/release.rst), one
``make signoff THREADS=8 SIGNOFF_CORES=8`` from a clean checkout of commit
f01d797 with an empty build folder. It took both levels from RTL through
the ECO stage to GDS, ran the whole sign-off of the tile and then of the
core, the project's own checks and ``make views``, and ran for 34 minutes.
No step printed a failure and make reported no error, but the exit status
itself was not captured (finding F3, answered in release 1.1). Both whole
sign-off runs ended as follows, and signoff/pending was empty.

::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The routed core of release 1.0 is shown below (``make
gemm_core-layout-image``). The tile column lies on the east, the
accumulator SRAMs in two facing columns on the west under the thermal
keep-out, the activation SRAMs below them and the weight SRAMs at the foot.

.. image:: images/gemm_core_layout.png
   :alt: Routed core of release 1.0
   :width: 240px

2 Measured targets
==================

The targets and the figures of run release are listed in the following
table. The core's timing, power and IR figures rest on the kit's SRAM
views, which are typical only and derated by 10% in the constraints, so
they are estimates until the chip times the core with the real SRAMs' views
(Garret-GEMM chip integration notes, section 5).

+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Target                       | Required               | Measured                             | Run                              |
+==============================+========================+======================================+==================================+
| Compute clock, setup at SS   | 941 ps                 | tile +42.5 ps, core +81.8 ps, flat   | release: tile and core sign-off, |
|                              |                        | +44.3 ps worst slack, TNS 0          | make flat-timing                 |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Hold at FF                   | 8 ps uncertainty       | tile +7.25 ps, core +14.0 ps, flat   | release: tile and core sign-off, |
|                              |                        | +8.1 ps                              | make flat-timing                 |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Fabric clock                 | 2.0 ns, asynchronous   | met in every mode and corner         | release: core sign-off           |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Scan shift                   | 200 MHz                | met in capture and shift at 5.0 ns,  | release: sign-off, make          |
|                              |                        | every chain shifts 256 bits in       | gemm_tile-scan-shift,            |
|                              |                        | simulation                           | gemm_core-scan-shift             |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Data port budgets            | 380 ps in and out      | met, port registers within 23.3 ps   | release: core sign-off           |
|                              |                        | of the mean arrival (limit 47.1 ps)  |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| AHB-Lite budgets             | 1.0 ns                 | met                                  | release: core sign-off           |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Tile clock latency           | 150 to 230 ps at SS    | 162.1 to 171.2 ps                    | release: make check-latency      |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Skew across the core         | 100 ps                 | 38.8 ps at SS, 22.9 ps at FF         | release: make check-clock        |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Adjacent tile clock pins     | 15 ps                  | 1.2 ps at SS, 0.8 ps at FF           | release: make check-clock        |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Insertion delay              | at most 595 ps         | 400.1 ps at SS                       | release: make check-clock        |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Utilization                  | tile 58%, top 53%      | tile 58.05%, top 53.00% at floorplan | release: make check-utilization  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Die area goals               | tile 3,625 um2, core   | 3,586.3 um2 (83.538 x 42.93 um),     | release: sign-off goals          |
|                              | 84,900 um2             | 84,012 um2 (168.102 x 499.77 um)     |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Channels between tiles       | at most 10 um          | 2.19 um                              | release: make check-channels     |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Thermal keep-out             | no cell or wire on M1  | none                                 | release: make check-keepout      |
|                              | to M5                  |                                      |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| SLVT share                   | at most 32% a level    | 0% at both levels                    | release: make check-slvt         |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Static IR drop               | 3% (1% tile, 2% top)   | tile 0.30%, top 0.79% (estimate)     | release: sign-off, make check-ir |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Tile Liberty against flat    | within 10 ps           | 1.9 ps at SS, 1.2 ps at TT, 0.8 ps   | release: make model-compare      |
| timing                       |                        | at FF                                |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Accepted vectors, 16 passes  | at least 95%           | 96.2%                                | release: bench test=workload     |
| of 64                        |                        |                                      |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Cells                        | about 140,000 routed,  | 103,663 after synthesis (8 x 11,546  | release: sign-off, make          |
|                              | corrected from the     | + 11,295), 139,162 routed (8 x       | check-cells                      |
|                              | first estimate of      | 14,709 + 21,490)                     |                                  |
|                              | 209,000                |                                      |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Power, workload at TT        | none                   | tile 6.90 mW, core 156.7 mW          | release: sign-off                |
|                              |                        | (estimate)                           |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Bench coverage and mutants   | 90% lines and          | 100% and 100%, 96.7% (tile), 90.0%   | release: sign-off                |
|                              | branches, 85% mutants  | (core)                               |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+

The worst slacks of every mode and corner and the own checks' lines are
given in runs/release.rst, sections 1 and 2. The excerpts of both sign-off
reports are ``signoff/reports/gemm_tile.txt`` and
``signoff/reports/gemm_core.txt``, written from run release.

3 Findings
==========

Rows T1 to T6 of the Garret-GEMM design review (section "Findings on the
routed design") hold the findings on the routed and signed-off design of
the first landing, each with its fix and covering run. Rows F1 to F5 of the
same document (section "Findings of the release review") hold the findings
of the review of release 1.0. Release 1.1 answers all five (Garret-GEMM
release 1.1, section 2).

4 Open items at release
=======================

Nothing stood in signoff/pending. The following items were known at
release and left as they were.

- Four mutants survive the sign-off command's draw, one at the tile and
  three at the core (96.7% and 90.0% caught, above the 85% bar). The
  sign-off bench may not reach inside the design, so they are caught by
  checks inside the units that run in the simulator's bench (``make
  bench-sim``, ``make random-start``), and runs/mutants.rst argues why none
  changes a port of the core.
- Three reset crossings of scheme "other" are taken by the sign-off command
  on their reasons and not checked for structure. The Garret-GEMM core
  specification (section 7) describes each, and bench runs exercise them.
- The core's Liberty views read the reset ports up to 257.6 ps optimistic
  against the core's own timing at SS, since a Liberty check cannot carry
  their bound. The chip must time the resets from the netlist and SPEF.
- In shift mode the open timer used for flat timing passes no clock through
  a clock gate held open by ``scan_en``, so the shift-mode comparison of the
  tile views covers only the ungated tile ports. The sign-off command times
  those flops.
- The ECO stage's key does not cover the extraction script that it runs,
  and at the top the flow's own timing reads about 65 ps more pessimistic
  than sign-off's, so the stage can repair what sign-off passes
  (runs/eco.rst).
- No dynamic IR drop, antenna or test pattern generation run was made.

Release 1.1 closes the stage key item (finding F4) and makes the ECO and
fill stages time as sign-off does (finding F5). The other items stay open
in release 1.1 (Garret-GEMM release 1.1, section 5).

5 Commands
==========

The make targets of release 1.0 are listed in the following table.

========================  ============================================================
Command                   What it does
========================  ============================================================
``make signoff-1.0``      both levels to GDS, the whole sign-off run of each level,
                          tile first, the own checks and the hand-off views
``make own-checks``       the project's own target checks on the routed layouts
``make views``            the hand-off views of both levels into build/views/, read
                          back
``make gemm_tile-equiv``  equivalence of the tile's placed netlist and its RTL
``make bench-sim``        the testbench with the checks inside the units in the
                          simulator
``make four-state``       the four-state check that no control output is unknown after
                          reset
``make random-start``     the reset runs from random start states
========================  ============================================================

6 Later rebuilds
================

Every later release run builds release 1.0 first. The result for release
1.0 in each run is listed in the following table.

============  =======  ==================================================  =================================
Run           Commit   Release 1.0 in the run                              Record
============  =======  ==================================================  =================================
release_1_1   7929b3f  final DEFs of both levels byte-identical, both      runs/release_1_1.rst, section 1
                       levels SIGNOFF PASS
release_1_1b  512193c  final DEFs and the tile's GDS byte-identical, the   runs/release_1_1b.rst, section 1
                       core's GDS differing only in its date fields, both
                       levels SIGNOFF PASS
release_1_1c  6ecb6c8  final DEFs of the tile and the core byte-identical  runs/release_1_1b.rst, section 4
                       to run release_1_1b's
release_1_1d  a9730ec  the core's final DEF with sha256 7f3af3ca..., that  runs/release_1_1b.rst, section 5
                       of release 1.0 in an earlier record, both levels
                       SIGNOFF PASS
release_1_2   24969af  final DEFs byte-identical to run release_1_1d's,    runs/release_1_2.rst, section 1
                       both levels SIGNOFF PASS with the lock check not
                       applicable in the clone
============  =======  ==================================================  =================================

7 Defects found after the release
=================================

The following defect of the RTL was found after this release and is not
mended in it (Garret-GEMM interface, section 2), so release 1.0 is not a
current release. Release 1.6 mends it in the power-recovery build, and
release 1.7 in the tape-out core, by a metal-only change on release 1.4.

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
