=======================
Garret-GEMM release 1.7
=======================

1 Release
=========

Release 1.7 is the tape-out core, and with release 1.6 a current release,
at 833 ps. It is release 1.4's core with two defects of the RTL mended in
metal alone: a data host that offers its data only in some cycles could
hang a job, and a compute reset at a pass-writing edge could leave the
pass count wrong until the fabric reset (section 3). The level
``gemm_core_1200_metal_mend`` is release 1.4's final core with 95 pin
connections on 17 spare cells and on inputs of the core's own cells, made
by release 1.4's metal-only stage, and its tiles are release 1.3's. No
cell is added, removed, moved or resized, and sign-off's frozen check holds
the base layers, ports, pins, pin order and outline against release 1.4's
final core DEF, so the change needs new metal and via masks alone.
Registers read as in release 1.4, ID included (0x0000030C). Releases 1.0
to 1.6 are unchanged and still build from their own scripts; the spare
check that releases 1.3 to 1.7 share now reads escaped names as they stand
and a taken scan flop's new loads, and still passes releases 1.3 and 1.4.

The release is commit 9cc1579. ``make signoff`` from a clean checkout of
it built releases 1.0 to 1.7 side by side and ended with exit status 0 in
13,292 s (run release_1_7, runs/release_1_7.rst): every level SIGNOFF
PASS, and the level's final DEF byte for byte as in the working build of
run metal_mend (sha256 7ea9ca2d), so the metal-only stage repeats. The
figures below are run metal_mend's, which the release run's sign-off,
with the record check that compares its figures with
``runs/signoff.csv``, and its own checks repeated. The release run's
sign-off of the level ended as follows.

::

  SIGNOFF PASS gemm_core_1200_metal_mend: 31 passed; not applicable: antenna, rebuilt, faults

The SRAM-based timing, power and IR figures are estimates, as for the
earlier releases.

.. image:: images/gemm_core_1200_metal_mend_layout.png
   :alt: Routed core of release 1.7
   :width: 240px

2 Measured targets
==================

The targets of the specification and the figures of releases 1.4 and 1.7
are listed in the following table, release 1.4's from runs metal_signoff
and release_1_4, release 1.7's from run metal_mend. The tiles are release
1.3's, so their figures are the same.

==================================  ====================  ====================  ====================
Target                              Required              Release 1.4           Release 1.7
==================================  ====================  ====================  ====================
Setup at SS (tile, core, flat)      833 ps clock          +36.7, +71.5, +38.8   +36.7, +62.5, +38.8
Hold at FF (tile, core, flat)       8 ps uncertainty      +3.0, +8.1, +6.5      +3.0, +8.0, +6.5
Skew, adjacent pins, insertion      100, 15, 595 ps       46.7, 0.6, 416.6 ps   46.9, 0.6, 416.5 ps
Channels, keep-out                  10 um, empty          2.19 um, empty        2.19 um, empty
SLVT share (tile, top)              at most 32%           6.98%, 3.28%          6.98%, 3.28%
Static IR drop (tile, top, both)    1%, 2%, 3%            0.38, 0.88, 1.26%     0.38, 0.88, 1.26%
Tile views against flat             within 10 ps          2.2, 1.2, 0.8 ps      2.2, 1.2, 0.8 ps
Cells                               about 140,000         134,073               134,073
Cells added, removed, moved,        0                     0, 0, 0, 0            0, 0, 0, 0
resized
Spares left (top)                   reported              373, 1.57%            356, 1.48%
Reach of a full cluster (top)       reported              60.64 um              91.42 um
Recovered cells at sign-off         reserve 76.0, 136.1   80.3, 139.0 ps        80.3, 139.0 ps
New paths, setup SS, hold FF        none                  +192.8, +32.7 ps      +67.2, +15.1 ps
Power, workload at TT               none                  167.7 mW              167.7 mW
Coverage, mutants                   90%, 85%              100%, core 27 of 30   100%, core 27 of 30
==================================  ====================  ====================  ====================

The core's setup at SS is ``wgt_valid`` into ``wgt_ready``'s flop, within
the port's 380 ps input budget, and its hold at FF release 1.4's path from
``wgt_data[10]``. The new paths are those of ``make metal-mend-paths`` on
sign-off's extraction: the ready flops from anywhere and from their valid
ports, the strobe's flop, the count's first bit and read data bit 16. Their
least hold, ``act_valid`` into ``act_ready``'s flop, is 15.1 ps at FF.
The flat timing is the func mode's. The views of ``build/views-1.7`` read
back, the core's abstract equals release 1.3's, and the reset ports read
as in release 1.4: the core's Liberty view reads ``hresetn`` 300.0 ps
optimistic at SS, and timed from the netlist and SPEF ``hresetn`` and
``rst_n`` keep 472.1 and 582.5 ps of slack at SS, 582.5 and 657.6 ps at
TT, and 640.2 and 695.1 ps at FF (Garret-GEMM chip integration notes,
section 10.6).

3 The mend
==========

**Data ports.** Release 1.4 set ``act_ready`` for the next cycle, with one
row of the port's buffers left free, only if ready was low, so ready fell
for a cycle whenever it was high, transfer or not; ``wgt_ready`` likewise.
Release 1.7 adds ``free_next[0] & ~act_valid`` to the ready flop's next
state with a spare OAI21, which with the old term gives release 1.6's
term ``free_next[0] & ~(act_ready & act_valid)``. On the weight port the
old term is a product inside an AO331, whose ``~wgt_ready`` input now
takes a spare NAND2 of ``wgt_ready`` and ``wgt_valid``, which gives the
same term and leaves the path from the next-state OR5 into the flop as it
was. A high ready then falls only at a transfer edge or at a reset
(Garret-GEMM interface, section 2).
``act_valid`` and ``wgt_valid`` reach their ready flop through logic: each
passes spare XOR or XNOR gates whose other input is on a tie, since
straight from its input buffer ``act_valid`` left the new path 13.1 ps
short of hold at FF in the metal-only stage's timing.

**Pass count.** The pass strobe, which falls at once with the asynchronous
compute reset, loaded the Gray word and a binary twin of the count, so
that at an edge where the reset met the strobe the 34 flops could settle
apart. Release 1.7 loads the strobe into one flop alone, ``pass_taken_q``,
the clk spare scan flop of cluster 10, which stays on scan chain 5, and the
count and its twin take the pass from that flop at the next clk edge, both
or neither (Garret-GEMM core specification, section 7). To keep PASSES
within five hclk edges of the written pass at the listed periods, the
decoded total now feeds the read path with no register of its own; the old register stays in
place on its chain with no other load. Decode, subtraction and read select
in one hclk cycle missed setup by 267 ps at SS in a first layout, so the
decoding chain is cut below bit 8: its gates for bits 6 to 0 take the
Gray bits from bit 7 down, and seven spare XOR and XNOR gates combine them
with decoded bit 8. The specification, section 13, gives the equations,
and the list ``tests/cases/metal_1_7.txt`` every connection with its
reason.

4 Tests
=======

The bench is release 1.4's with release 1.6's bench patch and one of its
own after it, which binds the pass strobe check to ``pass_taken_q`` and
presets the count and its twin in the wrap runs. The own bench runs
include the host tests ``test=host_late`` and ``test=host_half``, the
ready-fall check runs in every test, and sign-off's bench runs
``test=hosts``.

On release 1.4's RTL (``make metal-mend-before``) the late host stalled
the first job on the activation port (activation 0 of 1), the
alternate-cycle host on each port (activation 0 of 1; weight words 23 of
24), both saw a ready fall with no transfer, and the pass strobe check,
compiled with the twin in its state, failed at the first pass with 2
bits. On release 1.7's copy all 97 simulator runs passed: 15 bench runs
with the unit checks (test=workload accepting 96.2%, as in release 1.4),
18 reset runs from random start states, the four-state check on the RTL
and on the changed netlist, 28 runs with late synchronizers, in which
test=progress's locked lag check held, 28 with the pass count preset near
the end of its range, and the six entries above (runs/metal_mend.rst,
section 4). The scan shift passed through all nine chains of the changed
netlist. Sign-off proved the changed layout equal to the patched copy's
synthesis; coverage stays at 100% of lines and branches and 27 of 30
mutants were caught, the survivors of release 1.4.

5 Open items
============

- The pass count's argument holds at the register level; a glitch of the
  gates in front of ``pass_taken_q`` while the strobe falls was not
  analysed. The pass strobe check binds ``pass_taken_q`` as the state that
  the strobe loads, so on release 1.7 it holds by the RTL's structure and
  tests nothing further; it fails on release 1.4's RTL.
- After the change, clusters 2, 3, 4, 5, 9, 10 and 12 are no longer full,
  cluster 13 is the only full cluster left with an hclk flop, and the
  farthest register from a full cluster of its clock, ``hresp_q``, lies
  91.42 um from it (release 1.4: 60.6 um). Share and reach are reported,
  not held.
- ID reads 0x0000030C as in release 1.4, so software cannot tell the
  mended core from release 1.4 by its registers; no register was added,
  since the mend asks for none.
- The router left a wire loop on the tie-high net of cluster 9, in M3,
  which it does not count as a violation; sign-off's DRC and LVS passed.
- The open items of release 1.4 hold as well (Garret-GEMM release 1.4,
  section 6), except the spare scan flop, which this change takes.

6 Commands and CI
=================

``make signoff-1.7`` makes the change on release 1.4's final core after
release 1.4, signs it off, and runs its own checks, the spare check on
spoiled change lists, the new paths, the simulator runs of the patched
copy (``metal-mend-sim``, with ``metal-mend-before`` on release 1.4's RTL)
and the four-state check on the changed netlist, and the views into
``build/views-1.7``. Each step also has a target of its own
(``metal-mend-final``, ``metal-mend-own-checks``, ``metal-mend-paths``,
``metal-mend-sim``, ``metal-mend-views``).

CI (``bash .ci/run``) adds release 1.7's bench, coverage and mutants, its
synthesis, the simulator runs of the patched copy, ``make
metal-mend-before`` and ``signoff run --early`` on the 1.7 level with the
placed tape-out core. On commit bf41491 it passed all 89 steps in 1,651 s
(run ci_metal_mend), as on commit d01e059 in 1,899 s beside the working
build's sign-off run (run ci_metal_mend_a), and on commit 42f490e, after
the release run, in 1,074 s alone on the machine (run ci_release_1_7).
