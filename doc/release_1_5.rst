=======================
Garret-GEMM release 1.5
=======================

1 Release
=========

Release 1.5 is the power-recovery build of the 1200 MHz tape-out line. It
keeps release 1.4's function, registers, clocks, outline and pins, and
adds the measures of the Garret-GEMM core specification, section 14: clock
gates on the SRAM macros, load-enable clock gates in the result path and
the weight loader, register tree leaves sized to the slew aim, the
abutment hold credit and the kit's hold cells in the tile. The plan's
zero-operand gating (rank 4) is not built, since the tile drew more with
it (7.930 mW against 7.747 mW, run zero_operand). Its levels are
``gemm_tile_1200_low_power`` and ``gemm_core_1200_low_power``, built anew
from release 1.1's and release 1.4's patches and the power measures' patch
on the frozen RTL. The core takes the place of release 1.2's core on the
chip: sign-off's frozen check holds its outline, ports, pins and pin order
to release 1.2's. Releases 1.0 to 1.4 are unchanged and still build from
their own scripts.

The release is commit 435b6c9. ``make signoff`` from a clean checkout of
it built releases 1.0 to 1.5 side by side and ended with exit status 0 in
17,823 s (run release_1_5b): every level SIGNOFF PASS, and every
final DEF byte for byte as in run release_1_5, whose release 1.5 layouts
are those of the working build of runs zero_operand and port_lift. The
release run's sign-off of both levels, with the record check that
compares their figures with ``runs/signoff.csv``, ended as follows.

::

  SIGNOFF PASS gemm_tile_1200_low_power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core_1200_low_power: 31 passed; not applicable: antenna, rebuilt, faults

The SRAM-based timing, power and IR figures are estimates, as for the
earlier releases.

.. image:: images/gemm_core_1200_low_power_layout.png
   :alt: Routed core of release 1.5
   :width: 240px

2 Measured targets
==================

The targets of the specification and the figures of releases 1.4 and 1.5
are listed in the following table, release 1.4's from runs metal_signoff
and release_1_4, release 1.5's from the sign-off runs and own checks of
run low_power_checks, section 4, which run release_1_5b repeated.

==================================  ====================  ====================  ====================
Target                              Required              Release 1.4           Release 1.5
==================================  ====================  ====================  ====================
Setup at SS (tile, core, flat)      833 ps clock          +36.7, +71.5, +38.8   +24.0, +52.1, +26.0
Hold at FF (tile, core, flat)       8 ps uncertainty      +3.0, +8.1, +6.5      +5.7, +9.8, +7.2
Tile clock latency at SS            150 to 230 ps         160.9 to 169.1 ps     169.3 to 175.0 ps
Skew, adjacent pins, insertion      100, 15, 595 ps       46.7, 0.6, 416.6 ps   58.7, 2.6, 427.8 ps
Port skew of the core               41.65 ps              met                   30.3 ps
Tile floorplan utilization          58%                   not a target          57.8%
SLVT share (tile, top)              at most 32%           6.98%, 3.28%          6.86%, 5.19%
Static IR drop (tile, top, both)    1%, 2%, 3%            0.38, 0.88, 1.26%     0.40, 0.89, 1.29%
Tile views against flat             within 10 ps          2.2, 1.2, 0.8 ps      3.5, 2.2, 1.4 ps
Cells routed                        about 140,000         134,073               126,991
Spares (tile, top), reach           at least 1%, 40 um    reported              1.22%, 1.71%;
                                                                                13.31, 29.73 um
Recovered cells at sign-off         reserve 76.0, 136.1   80.3, 139.0 ps        84.0, 159.0 ps
Core power, workload at TT          at most 156.0 mW      167.7 mW              153.76 mW
Core power, flat, own activity      none                  171.5 mW              151.9 mW
Coverage, mutants                   90%, 85%              100%, core 27 of 30   100%, core 27 of 30,
                                                                                tile 29 of 30
==================================  ====================  ====================  ====================

Sign-off counts each tile at the power of the tile's own run, whose
activity is that of ``u_tile2``, the most active tile; the flat figure
takes every routed tile at its own activity (Garret-GEMM release 1.5
power, run power_report_1_5). Release 1.4 counted that way reads 173.5 mW.

3 The measures
==============

Where the power goes and what each measure saved against its estimate is
given in Garret-GEMM release 1.5 power, section 4 (run power_report_1_5,
section 5). Read on the flat analysis against release 1.4's, the SRAM
clock gates saved 13.552 mW, the tile tree's smaller leaves 2.361 mW, the
abutment hold credit 1.478 mW, the load-enable gates 0.525 mW, the top
tree's smaller leaves 0.458 mW with the new gates, and the fewer hold
cells at the SRAM inputs 0.105 mW. The tree stage lifts the core's port registers that
come late on the placement's estimate one tree level higher (runs
port_lift, sections 1 to 5), which holds the port skew at 30.3 ps.

4 Findings of the release 1.4 power plan review
===============================================

- X1, rank 4 and the rule of 36.7 ps. A measure is kept only while its
  level keeps at least 0 ps of setup at SS and of hold at FF in sign-off.
  Rank 4 is not built (run zero_operand). Closed.
- X2, abutment hold credit. Rank 3 credits only delay that the launching
  side already has, rated with the launching side's delay measured (run
  abutment_budget); the flat hold at FF is +7.2 ps over all routed tiles
  (run low_power_checks, section 4). Closed.
- X3, gating that holds only the product register. Moot, since rank 4 is
  not built; its checks were seen to fail on broken copies (run
  low_power_bench). Closed.
- X4, the goal on the ranks' savings. Each rank is restated with its gates'
  own power, and the core draws 153.76 mW against the goal of 156.0 mW
  without rank 4 (runs port_lift and power_report_1_5). Closed.
- V1, reset ports in the core's Liberty view. Release 1.5's views write
  the reset arcs from ideal clocks, and both reset ports read 1.7 to 7.9 ps
  pessimistic at SS, TT and FF (run low_power_checks, section 4).

5 Tests
=======

Release 1.5's simulator runs, 92 as they must be, cover every bench run
with the unit checks and the checks of the new clock gates, random start
states, late synchronizers, the pass count preset, the four-state check on
the patched RTL and the routed netlists, and nine broken copies, one for
each new check, each of which failed (runs low_power_bench and
low_power_checks). Coverage is 100% of lines and branches. Of the core's
30 mutants 27 were caught; the survivor in the SRAM wrapper (chip enable
stuck at 1) fails the locked unit check of the SRAM wrappers on a
hand-made copy. Of the tile's 30, 29 were caught.

6 Open items
============

The first two items are defects of the RTL that release 1.5 keeps, so it
is not a current release; release 1.6 mends both in the power-recovery
build, and release 1.7 in the tape-out core.

- Data ports: a job can hang. With one row or word of a port's buffers
  left free, ``act_ready`` and ``wgt_ready`` fall for one cycle whenever
  they were high, transfer or not, and rise again in the next (Garret-GEMM
  interface, section 2). Case: PASS_LEN = 0, PASS_COUNT = 0, START; the
  weight host always valid, the result sink always ready, and an
  activation host that offers its vector only in the cycle after it saw
  ``act_ready`` high. ``act_ready`` then reads 1, 0, 1, 0 and ``act_valid``
  0, 1, 0, 1 from the first cycle with ready high: the vector is never
  taken, the 24 weight words are, BUSY stays 1, and no result beat or DONE
  follows. A host that offers data in one cycle of every two hangs a job
  the same way on either port (test=host_late and test=host_half of the
  mend's bench stall their first job on release 1.5's RTL, ``make
  mend-before``). Release 1.6 mends it, and release 1.7 in the tape-out
  core.
- Pass count: a compute reset at a pass-writing edge can leave PROGRESS
  wrong until ``hresetn``. The pass strobe, gated by the asynchronous
  compute reset, loads the Gray word and a binary twin of the count, from
  which the next Gray word is taken. Case: a job has written six passes,
  and ``rst_n`` falls just before the clk edge that writes the last row of
  pass 7, within that edge's capture window. Where the twin takes the pass
  and the Gray word does not, the next job's first pass moves the crossing
  word from the code of 6 to the code of 8 in three bits, and PASSES at
  DONE of a job of P = 3 reads 4; where the Gray word takes it and the twin
  does not, it reads 2. Every later job stays wrong until ``hresetn``. The
  mend's pass strobe check fails on release 1.5's crossing at its first
  pass (``make mend-before``). Release 1.6 mends it, and release 1.7 in
  the tape-out core.
- The core's port skew passes with 11.4 ps to spare: the tree stage lifts
  late port registers on the placement's estimate, which reads the result
  path's registers 25 to 30 ps earlier than the routed wires (runs
  port_lift, section 4).
- The saving of the top tree's smaller leaves (rank 6) was not measured
  apart from the SRAM and load-enable gates, and the top tree holds 143
  more cells than release 1.4's, not traced (Garret-GEMM release 1.5
  power, section 6).
- The core has no metal-only trial of its own; the tile's passed its four
  checks (run release_1_5b).
- Not run: dynamic IR drop, test pattern generation and antenna checks (the
  kit has none).

7 Commands and CI
=================

``make signoff-1.5`` builds release 1.5's tile and core after release
1.2's core, signs both off, and runs their own checks, the spare check on
spoiled change lists, the tile's metal-only trial, the simulator runs, the
views into ``build/views-1.5`` and the power report (``make power-report
POWER_RELEASE=1.5``). ``make low-power-TARGET`` runs a target of the tile
and core rules on release 1.5's levels.

CI (``bash .ci/run``, a clean clone, an empty HOME) adds release 1.5's
bench, coverage and mutants of both levels, the tile through global
placement with its checks and equivalence, the core placed on the tile's
views with ``signoff run --early``, and the simulator runs of the patched
copy with the checks on broken copies. On commit 435b6c9 it passed all 72
steps in 1,462 s (run ci_release_1_5b), while the release run used the
machine beside it; on commit 39d5ca5 it had passed them in 876 s (run
ci_low_power_d).
