=======================
Garret-GEMM release 1.6
=======================

1 Release
=========

Release 1.6 is release 1.5, the power-recovery build of the 1200 MHz line,
with two defects of the RTL mended: a data host that offers its data only
in some cycles could hang a job, and a compute reset at a pass-writing
edge could leave the pass count wrong until the fabric reset (section 3).
With release 1.7 it is a current release, at 833 ps. Its tile is release
1.5's, whose RTL the mend leaves as it is, and its core
``gemm_core_1200_low_power_mend`` is built anew by release 1.5's core
stages from release 1.5's patched copy with the mend's patch
(``eco/ready_count``) applied after it. Registers, clocks, outline and pins
are release 1.5's, and sign-off's frozen check holds the core's outline,
ports, pins and pin order to release 1.2's, as for release 1.5. Releases
1.0 to 1.5 are unchanged and still build from their own scripts; release
1.7 mends the tape-out core of release 1.4 by a metal-only change (section
5).

The release is commit 9cc1579. ``make signoff`` from a clean checkout of
it built releases 1.0 to 1.7 side by side and ended with exit status 0 in
13,292 s (run release_1_7, runs/release_1_7.rst): every level SIGNOFF
PASS, and the core's final DEF byte for byte as in the working build of
run mend (sha256 c08abd75). The figures below are run mend's, which the
release run's sign-off, with the record check that compares its figures
with ``runs/signoff.csv``, and its own checks repeated. The release run's
sign-off of the core ended as follows.

::

  SIGNOFF PASS gemm_core_1200_low_power_mend: 31 passed; not applicable: antenna, rebuilt, faults

.. image:: images/gemm_core_1200_low_power_mend_layout.png
   :alt: Routed core of release 1.6
   :width: 240px

2 Measured targets
==================

The targets of the specification and the figures of releases 1.5 and 1.6
are listed in the following table, release 1.5's from runs
low_power_checks and release_1_5b, release 1.6's from run mend. The tile
is release 1.5's, so its figures are the same.

==================================  ====================  ====================  ====================
Target                              Required              Release 1.5           Release 1.6
==================================  ====================  ====================  ====================
Setup at SS (tile, core, flat)      833 ps clock          +24.0, +52.1, +26.0   +24.0, +64.9, +26.0
Hold at FF (tile, core, flat)       8 ps uncertainty      +5.7, +9.8, +7.2      +5.7, +6.8, +7.2
Skew, adjacent pins, insertion      100, 15, 595 ps       58.7, 2.6, 427.8 ps   45.0, 1.6, 435.3 ps
Tile floorplan, core utilization    58%, 53%              57.8%, 53.0%          57.8%, 53.0%
SLVT share (tile, top)              at most 32%           6.86%, 5.19%          6.86%, 3.74%
Static IR drop (tile, top, both)    1%, 2%, 3%            0.40, 0.89, 1.29%     0.40, 0.89, 1.29%
Tile views against flat             within 10 ps          3.5, 2.2, 1.4 ps      3.6, 2.3, 1.5 ps
Cells routed                        about 140,000         126,991               127,460
Synthesized cells of the top        none                  11,017                10,690
Spares left at the top, reach       at least 1%, 40 um    1.71%, 29.73 um       1.68%, 30.35 um
Recovered cells (tile, top)         reserve 76.0, 136.1   84.0, 159.0 ps        84.0, 174.0 ps
Core power, workload at TT          at most 156.0 mW      153.76 mW             153.89 mW
Coverage, mutants                   90%, 85%              100%, 27 of 30        100%, 27 of 30
==================================  ====================  ====================  ====================

The flat hold at FF is the func mode's; the three modes read +7.2 ps
(func, capture) and +9.4 ps (shift) at FF.

3 The mend
==========

**Data ports.** Each of ``act_ready`` and ``wgt_ready`` is set from a count
of the free rows or words of its port's two buffers, which takes a
transfer into account one cycle after it. With one left, release 1.5 set
ready for the next cycle only if ready was low, so ready fell for a cycle
whenever it was high, transfer or not. Release 1.6 keeps the last one open
unless a transfer takes it in the present cycle: the term reads
``free_next[0] & ~(act_ready & act_valid)``, and likewise for the weight
port. A high ready then falls only at a transfer edge or at a reset
(Garret-GEMM interface, section 2), and ``act_valid`` and ``wgt_valid``
each reach their ready flop through logic.

**Pass count.** The pass strobe, which falls at once with the asynchronous
compute reset, loaded the Gray word and a binary twin of the count, from
which the next Gray word was taken, so that at an edge where the reset
met the strobe the 34 flops could settle apart. Release 1.6 drops the
twin: the next Gray word is decoded from the Gray word itself, which is
the only state that the strobe loads and which moves in one bit
(Garret-GEMM core specification, section 7).

4 Tests
=======

The mend's bench patch, applied after the locked ones, adds two host modes
to each data port (valid only in the cycle after one with ready high, and
valid only in every second cycle, in either phase), tests
``test=host_late`` and ``test=host_half`` with jobs of M = 1, P = 1 and
larger on each port and on both, a check that a high ready falls only at a
transfer or a reset, which runs in every test, and a check bound to the
pass crossing that the whole state loaded on the pass strobe moves in at
most one bit between strobe taken and not taken. Sign-off's bench runs
both new tests.

On release 1.5's RTL (``make mend-before``) the late host stalled the first
job on the activation port (activation 0 of 1), the alternate-cycle host
on each port (activation 0 of 1; weight words 23 of 24), both saw a ready
fall with no transfer, and the pass strobe check, compiled with the twin
in its state, failed at the first pass with 2 bits. A late host on the
weight port alone ended its first job on release 1.5's RTL, so that case
has no entry there. On release 1.6's copy every simulator run passed:
``make -k mend-sim`` passed all 97 runs (runs/mend.rst, section 2), with
test=workload accepting 96.2% as in release 1.5.

5 Open items
============

- Releases 1.0 to 1.4 keep both defects (the pass count from release 1.1
  on). Garret-GEMM release 1.5, section 6, gives both cases. Release 1.7
  mends them on release 1.4's final core by a metal-only change
  (Garret-GEMM release 1.7).
- The pass count's argument holds at the register level; whether the gates
  that synthesis makes for a flop of the Gray word whose value does not
  change stay free of a glitch while the strobe falls was not analysed.
- The pass strobe check names the registers that the strobe loads; a
  register added to the crossing later would need its name added.
- The open items of release 1.5 that concern the build hold as well
  (Garret-GEMM release 1.5, section 6): the port skew margin, the top
  tree's cells, and what was not run.

6 Commands and CI
=================

``make signoff-1.6`` builds release 1.6's core after release 1.5's tile,
signs it off, and runs its own checks, the spare check on spoiled change
lists, the simulator runs of the mended copy (``mend-sim``, with
``mend-before`` on release 1.5's RTL) and the views into
``build/views-1.6``. ``make mend-TARGET`` runs a target of the tile and
core rules on release 1.6's levels.

CI (``bash .ci/run``) adds the core's bench, coverage and mutants, its
placement on release 1.5's tile views with ``signoff run --early``, the
simulator runs of the mended copy and ``make mend-before``. On commit
1c0ba66 it passed all 81 steps in 1,360 s (run ci_mend), while the
working build's own checks of release 1.6 ran beside it.
With release 1.7's steps it has 89, which passed on commit 42f490e, after
the release run, in 1,074 s (run ci_release_1_7).
