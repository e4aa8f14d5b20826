=======================
Garret-GEMM release 1.1
=======================

1 Release
=========

Release 1.1 adds PROGRESS.PASSES, the passes of the current or last job
written to their accumulator bank, crossed from ``clk`` to ``hclk`` as a
Gray count (Garret-GEMM interface, section 3, and Garret-GEMM core
specification, section 7). It is not a current release, since it keeps both
defects of section 9; releases 1.6 and 1.7 meet its 941 ps target. It is a
functional ECO on release 1.0's final core database. The RTL and testbench
changes are patches in ``eco/progress/`` that the build applies to a copy,
and the patched RTL's cones are brought into the released database with
every released cell locked and every released wire on M6 and M7 held. The
tile is unchanged. Release 1.0's RTL, bench and scripts stay as they were,
and ``make signoff`` rebuilds its layouts byte for byte.

The release's figures come from run release_1_1b (runs/release_1_1b.rst),
one ``make signoff THREADS=8 SIGNOFF_CORES=8`` from a clean checkout of
commit 512193c with an empty build folder and an empty HOME. It built
release 1.0 and then the ECO, and ended with exit status 0 after 4,589 s
(76 minutes). gemm_tile and gemm_core (release 1.0) and gemm_core_progress
(release 1.1) each ended SIGNOFF PASS in their whole sign-off runs, every
own check passed, and signoff/pending was empty.

::

  SIGNOFF PASS gemm_core_progress: 31 passed; not applicable: antenna, rebuilt, faults

The core's timing, power and IR figures rest on the kit's SRAM views, which
are typical only and derated by 10% in the constraints, so they are
estimates until the chip times the core with the real SRAMs' views
(Garret-GEMM chip integration notes, section 5).

The routed core of release 1.1 is shown below (``make progress-image``).
Its floorplan is release 1.0's.

.. image:: images/gemm_core_progress_layout.png
   :alt: Routed core of release 1.1
   :width: 240px

2 Changes from release 1.0
==========================

The changes of release 1.1 are the following. Findings F1 to F5 are those
of the review of release 1.0 (Garret-GEMM design review, section "Findings
of the release review").

- PROGRESS at 0x18 and ID.VERSION 0x02, with a design review of the change
  (Garret-GEMM design review, section "Review of release 1.1", rows P1 to
  P4). The lag bound is five hclk cycles. The ECO adds 108 registers, of
  which 35 join scan chain 1 and 70 chain 8, and three flops with
  asynchronous clears stay off the chains (runs/progress_eco.rst).
- The ECO holds every released wire on M6 and M7, and sign-off's frozen
  check keeps V5 to M7 unchanged.
- The core's abstract leaves the keep-out open on M1 to M5 with an OVERLAP
  footprint, and the read-back checks the abstract and the GDS there
  (finding F1).
- The README names releases by commit (F2), and the release record gives
  make's exit status (F3).
- Stage keys cover every script a stage runs and hold no build folder path
  (F4, runs/stage_keys.rst).
- The ECO and fill stages time the routed layout as sign-off does, within
  3.7 ps of it at the top and 1.4 ps at the tile (F5,
  runs/flow_timing.rst).

3 Measured targets
==================

The targets and the figures of run release_1_1b are listed in the following
table. Release 1.0's figures are given in Garret-GEMM release 1.0, section
2. The worst slacks of every mode and corner against release 1.0's, and the
own checks beside release 1.0's, are given in runs/release_1_1b.rst,
sections 2 and 3.

+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Target                       | Required               | Release 1.1                          | Run                              |
+==============================+========================+======================================+==================================+
| Compute clock, setup at SS   | 941 ps                 | tile +42.5 ps, core +81.6 ps, flat   | release_1_1b: sign-off, make     |
|                              |                        | +44.3 ps worst slack, TNS 0          | progress-own-checks              |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Hold at FF                   | 8 ps uncertainty       | tile +7.25 ps, core +8.0 ps, flat    | release_1_1b: sign-off, make     |
|                              |                        | +8.1 ps                              | progress-own-checks              |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Fabric clock                 | 2.0 ns, asynchronous   | met in every mode and corner         | release_1_1b: core sign-off      |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Scan shift                   | 200 MHz                | met in capture and shift at 5.0 ns,  | release_1_1b: sign-off, make     |
|                              |                        | every chain shifts 256 bits in       | gemm_core_progress-scan-shift    |
|                              |                        | simulation                           |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Data port and AHB-Lite       | 380 ps, 1.0 ns         | met                                  | release_1_1b: core sign-off      |
| budgets                      |                        |                                      |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Tile clock latency           | 150 to 230 ps at SS    | 162.1 to 171.2 ps                    | release_1_1b: make check-latency |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Skew across the core         | 100 ps                 | 38.8 ps at SS, 22.7 ps at FF         | release_1_1b: make check-clock   |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Adjacent tile clock pins     | 15 ps                  | 1.2 ps at SS, 0.8 ps at FF           | release_1_1b: make check-clock   |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Insertion delay              | at most 595 ps         | 400.1 ps at SS                       | release_1_1b: make check-clock   |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Utilization                  | tile 58%, top 53%      | 58.05%, 53.00% at floorplan          | release_1_1b: make               |
|                              |                        | (unchanged by the ECO)               | check-utilization                |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Die area goals               | tile 3,625 um2, core   | 3,586.3 um2, 84,012 um2              | release_1_1b: sign-off goals     |
|                              | 84,900 um2             |                                      |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Channels between tiles       | at most 10 um          | 2.19 um                              | release_1_1b: make               |
|                              |                        |                                      | check-channels                   |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Thermal keep-out             | no cell or wire on M1  | none, and the abstract leaves it     | release_1_1b: make               |
|                              | to M5                  | open below M6                        | check-keepout, make              |
|                              |                        |                                      | progress-views                   |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| SLVT share                   | at most 32% a level    | 0% at both levels                    | release_1_1b: make check-slvt    |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Static IR drop               | 3% (1% tile, 2% top)   | tile 0.30%, top 0.79% (estimate)     | release_1_1b: sign-off, make     |
|                              |                        |                                      | check-ir                         |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Tile Liberty against flat    | within 10 ps           | 1.9 ps at SS, 1.2 ps at TT, 0.8 ps   | release_1_1b: make model-compare |
| timing                       |                        | at FF                                |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Accepted vectors, 16 passes  | at least 95%           | 96.2%                                | release_1_1b: bench              |
| of 64                        |                        |                                      | test=workload                    |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Cells                        | about 140,000 routed   | 139,533 routed (8 x 14,709 + 21,861) | release_1_1b: make check-cells   |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| ECO cells added              | at most 800, twice the | 406 added, 35 removed, 0 resized, 0  | release_1_1b: sign-off frozen    |
|                              | estimate of 400        | moved                                | and goals                        |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Released placement, ports,   | unchanged              | unchanged but for the listed cells   | release_1_1b: sign-off frozen    |
| pins, outline, clock tree    |                        | and sinks                            |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Released M6 and M7 (grid,    | unchanged where the    | unchanged, V5 to M7 0 changes, 3,202 | release_1_1b: sign-off frozen,   |
| keep-out crossings, signal   | router allows          | signal nets and 9,641 supply lines   | make progress-upper-layers       |
| wires)                       |                        | as released                          |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Power, workload at TT        | none                   | core 156.7 mW (estimate)             | release_1_1b: sign-off           |
+------------------------------+------------------------+--------------------------------------+----------------------------------+
| Bench coverage and mutants   | 90% lines and          | 100% and 100%, 27 of 30 and 20 of 20 | release_1_1b: sign-off           |
|                              | branches, 85% mutants  |                                      |                                  |
+------------------------------+------------------------+--------------------------------------+----------------------------------+

Sign-off verdicts and excerpts of the reports are in ``signoff/reports/``.
The runs are listed in ``runs/runs.csv``, and ``runs/signoff.csv`` holds the
figures that the sign-off record check compares against.

4 Against the first build of release 1.1
========================================

An earlier build of release 1.1, commit 7929b3f (run release_1_1,
runs/release_1_1.rst), also ended SIGNOFF PASS but moved 736 of 3,397
released signal nets on M6 and M7. It is superseded by 512193c and is not a
release.

The release holds M6 and M7 as released (runs/progress_eco.rst, section 6).
Every net with wires there is held while the patch and ECO stages route the
changed nets on M2 to M5, new cells keep off those nets' pin-layer shapes,
and the pass count is placed in an open channel near the job crossing. The
figures of both builds, from their clean release runs, are compared in the
following table.

==================================  ==============================  ========================================
Figure                              7929b3f (run release_1_1)       512193c (run release_1_1b)
==================================  ==============================  ========================================
Signal nets on M6 and M7 changed    736 of 3,397                    0 of 3,202, sign-off's frozen check
                                                                    keeps V5, M6, V6 and M7
Cells added, removed, moved         474, 35, 0                      406, 35, 0
Nets rerouted (frozen check)        2,010                           712
Core setup at SS, sign-off          20.3 ps                         81.6 ps
Core hold at FF, sign-off           9.6 ps                          8.0 ps
Flat func setup at SS, hold at FF   27.7 ps, 8.1 ps                 44.3 ps, 8.1 ps
Power, workload at TT               156.7 mW                        156.7 mW
Chain of the 35 new compute flops   chain 4, 3,401 flops, inverted  chain 1, 3,401 flops, inverted
==================================  ==============================  ========================================

5 Open items
============

Nothing stands in signoff/pending. The following items are known and left
as they are.

- Three mutants survive the sign-off command's draw at the core and one at
  the tile, caught by checks inside the units in the simulator's bench, as
  in release 1.0 (runs/mutants.rst).
- Three reset crossings of scheme "other" are taken on their reasons
  (Garret-GEMM core specification, section 7).
- The core's Liberty views read the reset ports up to 260.5 ps optimistic
  at SS (257.6 ps in release 1.0's), since a Liberty check cannot carry
  their bound. The chip must time the resets from the netlist and SPEF.
- In shift mode the open timer used for flat timing passes no clock through
  a clock gate held open by ``scan_en``, so the shift comparison of the
  tile views covers only the ungated tile ports.
- The stages up to detailed routing still time with the layout tool's aim
  at sign-off, about 65 ps more pessimistic at the top.
- test=progress's compute reset sweep fails with the START request's
  synchronizer resolving late, since it places the write edge of pass 0
  from an earlier job's START latency, so ``make progress-late-sync`` keeps
  that one synchronizer on time in test=progress (runs/late_sync.rst).
- The pass count's carry across 0 is run only from a preset near the end of
  its range, not by 131,072 written passes (runs/pass_wrap.rst).
- Not run: dynamic IR drop, antenna checks (the kit has none), test pattern
  generation, and a synchronizer stage that settles after the next stage
  has sampled it.

6 Repeat runs
=============

The commits from 512193c to a9730ec add simulator runs of release 1.1's
bench (runs/late_sync.rst and runs/pass_wrap.rst) and change no RTL,
sign-off bench, constraint or layout script of either release. ``make
signoff`` from a clean checkout of 6ecb6c8 (run release_1_1c,
runs/release_1_1b.rst, section 4) ended with exit status 0 in 66 minutes,
with the same verdicts and byte-identical DEFs of both releases. From a clean checkout of a9730ec on a replaced machine
with no build cache (run release_1_1d, runs/release_1_1b.rst, section 5),
it ended with exit status 0 in 96 minutes, with the same verdicts and
figures and release 1.0's core DEF. Run release_1_2 rebuilt the ECO's final
DEF byte for byte again (Garret-GEMM release 1.2, section 1).

7 Commands
==========

The make targets of release 1.1 are listed in the following table.

==============================  ==============================================================
Command                         What it does
==============================  ==============================================================
``make signoff-1.1``            the ECO on release 1.0's core, its whole sign-off run, own
                                checks, the comparison of M6 and M7 and the views
``make progress-final``         the release 1.1 ECO database from release 1.0's core
``make progress-own-checks``    release 1.0's own checks on the ECO layout
``make progress-upper-layers``  the comparison of M6 and M7 with release 1.0's core
``make progress-views``         release 1.1's hand-off views into build/views-1.1/, read back
``make progress-image``         the picture of the routed ECO core
``make progress-bench-sim``     the release 1.1 testbench in the simulator
``make progress-four-state``    the release 1.1 four-state check
``make progress-random-start``  the release 1.1 reset runs from random start states
``make progress-late-sync``     the release 1.1 testbench with synchronizers that resolve late
``make progress-wrap``          the release 1.1 testbench with the pass count preset near the
                                end of its range
==============================  ==============================================================

8 CI
====

The CI runs of release 1.1, each from a clean clone with an empty HOME at 4
threads, are listed in the following table. Every step passed in each.

=======  ========  =======  ===================================  =================================
Commit   Passed    Time     Conditions                           Record
=======  ========  =======  ===================================  =================================
512193c  25 of 25  1,026 s  the release commit                   runs/release_1_1b.rst, section 6
559053b  25 of 25  933 s    adds the record, changes no script   runs/release_1_1b.rst, section 6
a9730ec  27 of 27  1,523 s  beside run release_1_1d              runs/release_1_1b.rst, section 5
=======  ========  =======  ===================================  =================================

9 Defects found after the release
=================================

The following defects of the RTL were found after this release and are
not mended in it (Garret-GEMM interface, section 2, and specification,
section 7), so release 1.1 is not a current release. Release 1.6 mends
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
