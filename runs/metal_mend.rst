Data-port ready and pass-count mend on the tape-out core, release 1.7
=====================================================================

Run metal_mend made release 1.7: the mend of release 1.6 made in metal
alone on release 1.4's final core, the simulator runs that show each
defect on release 1.4's RTL and its absence on the mended copy, and the
level's sign-off. It ran in the working build (``THREADS=8`` for the
layout) of the commits named below, with release 1.4's final core
(sha256 3815e638, as in run release_1_4) copied from run release_1_5b's
build.

1 The defects on release 1.4's RTL
----------------------------------

Release 1.6's bench patch alone, on a copy of release 1.4's patched RTL
(``make metal-mend-before``, commit d01e059), gave these first reports::

  pass before-late_act: ERROR 591.097 ns [host_late] job 1 (M 1, P 1) stalled for 608 cycles: activation 0 of 1, weight words 24 of 24, 3 result beats outstanding
  pass before-late_fall: ERROR 84.633 ns [host_late] act_ready fell with no transfer at the edge before
  pass before-half_act: ERROR 591.097 ns [host_half] job 1 (M 1, P 1) stalled for 608 cycles: activation 0 of 1, weight words 24 of 24, 3 result beats outstanding
  pass before-half_wgt: ERROR 591.097 ns [host_half] job 1 (M 1, P 1) stalled for 608 cycles: activation 1 of 1, weight words 23 of 24, 3 result beats outstanding
  pass before-half_fall: ERROR 122.951 ns [host_half] wgt_ready fell with no transfer at the edge before
  pass before-twin: ERROR 228.742 ns [passes] gemm_core_tb.dut.u_control.u_pass_strobe_check: state loaded on the pass strobe moves in 2 bits, from 000000000 to 000020001

The reports are those of release 1.5's RTL in run mend, as the two
releases share these parts of the RTL.

2 Finding the change in release 1.4's netlist
---------------------------------------------

The nets that the change reads were found by their function in release
1.4's routed netlist: the ready flops' D logic and the free counts'
``free_next[0]``, the valid inputs behind their buffers, the drain's
``write_valid`` and ``write_last``, the compute reset's buffer chain, the
count's hold term (an OA33 of the count's reset term and the strobe,
buffered to the 34 count flops), the decoding chain of the crossing and
the loads of ``pass_total_q``. The list ``tests/cases/metal_1_7.txt``
names each with its function.

Three ways of mending the pass count were tried on RTL copies before the
list was written. A flop on the strobe alone, the count an edge later,
failed the locked lag check of test=progress with late synchronizers
(PASSES 1 of 2 five hclk edges after the pass). A clk-synchronous copy of
the compute reset gating the strobe and the accumulators' chip enables
failed the locked SRAM wrapper check at power-up (chip enable unknown). The
flop on the strobe with the decoded total taken straight to the read path
passed every bench run, and test=progress, test=passes, test=reset_done
and test=reset_compute with late synchronizers (seeds 1 and 2); that is
release 1.7's patch.

3 Layouts
---------

Each layout is the metal-only stage on release 1.4's final database, run
by ``make metal-mend-final`` in about three minutes. The stage's own
timing on its extraction:

=====================================================  ===========  ==========
Layout                                                 SS setup     FF hold
=====================================================  ===========  ==========
Release 1.4 (run release_1_5b's build)                 +69.4 ps     +10.9 ps
1: decoding chain whole, valid inputs straight         -267.2 ps    -10.7 ps
2: chain cut below bit 8, valid inputs behind spares   +62.0 ps     +10.9 ps
3: as 2, wgt on cluster 5, cut bits on clusters 12,    +36.0 ps     +10.9 ps
   3 and 1 behind cluster 2's buffer
4: as 3 with clusters 12, 4 and 3                      +69.4 ps     +10.9 ps
5: as 4, wgt term through the AO331's ~ready input     +66.5 ps     +10.9 ps
=====================================================  ===========  ==========

Layout 1 missed setup from the second synchronizer stage of bit 16
through the 17-gate decoding chain and the 17-bit subtraction into
``hrdata_q[16]`` (2,314.7 ps against 2,047.5 ps) and hold from
``act_valid`` into ``act_ready`` (-13.1 ps at FF; ``wgt_valid`` kept
3.7 ps). Layout 2 cut the chain and put the valid inputs behind spare
XOR and XNOR gates, and met both, but its scan shift failed chain 5: the
list had moved the spare flop's QN to a new net, and its chain neighbour's
scan input was left undriven. The flop now keeps its QN net, which the
NOR2 joins. Layout 3 kept clusters 4 and 13 whole, but cluster 1's wires
on the cut chain's gates cost 26 ps; layout 4 takes cluster 4 and keeps
cluster 13 whole. Layout 4 signed off (SIGNOFF PASS but for the record
check, which had no row for the level yet: setup +70.3 ps at SS, hold
+8.0 ps at FF), but the own check of leakage recovery failed: its weight
port's term, built behind the next-state OR5, left a recovered cell of the
OR5's cone, ``u_weight_loader._1480_``, 122.0 ps of setup at SS, below the
spare reserve of 136.1 ps (182.0 ps in the recovery stage). Layout 5
replaces ``~wgt_ready`` inside release 1.4's AO331 product by a NAND2 of
``wgt_ready`` and ``wgt_valid``, which leaves that cone as it was; its
worst setup, +66.5 ps, is ``wgt_valid`` into the ready flop, within the
port's 380 ps input budget. The router reported wire loops on spare tie
nets (two in layout 4, on clusters 5 and 9; in layout 5 one, on
``spare_9_tie_high`` in M3), which it does not count as violations.

Layout 5 (commit 436cc2a, final DEF sha256 7ea9ca2d) passed the scan shift
through all nine chains (``make metal-mend-scan-shift``) and the spare
check with both lists: 29 spares taken (12 of release 1.4, 17 of this
change), each on its listed nets, every other spare as mapped, tied and
chained, 356 spares left (1.48% of the logic cells), worst reach 91.42 um
(``hresp_q``). The spare check failed
release 1.4's list alone, a list connecting a pin twice and a list
without the NOR2's load on the spare flop's output, as it must. The spare
check had first failed the good list on the flop's record, whose escaped
names it read through a Tcl list and whose new load it did not expect;
both are mended in commit d01e059. With the mended check, release 1.3's
layout (no list) and release 1.4's (its list) still passed, and release
1.4's two spoiled lists still failed (``make metal-check-spares-bad``).

4 The mended copy
-----------------

With the patches of commit d01e059, which commit 436cc2a keeps, ``make
metal-mend-bench-sim``, ``metal-mend-random-start``,
``metal-mend-four-state``, ``metal-mend-late-sync``, ``metal-mend-wrap``
and ``metal-mend-before`` passed, and ``metal-mend-four-state-netlist``
passed on layout 5's netlist (commit 436cc2a): 97 runs in all, 15 bench runs with the unit checks and the pass strobe check (test
=workload, the host tests and the 65,536-pass job among them), 18 reset
runs from random start states, the four-state check on the RTL, 28 runs
with late synchronizers (test=progress, whose lag check is locked, among
them), 28 with the pass count preset near the end of its range, the six
entries of section 1, and the four-state check on the changed netlist.

5 Sign-off
----------

The whole sign-off run of layout 4 (``signoff run
signoff/gemm_core_1200_metal_mend.toml -j 6``, commit d01e059) passed 30
checks and failed the record check alone, as ``runs/signoff.csv`` had no
row for the level yet: setup +70.3 ps at SS, hold +8.0 ps at FF, equivalence
with the patched copy's synthesis, the frozen check against release 1.4's
final DEF, DRC and LVS. The own checks of that layout then failed the
recovery check (section 3). The whole sign-off run of layout 5 with
``--record`` (``-j 8``, commit 436cc2a, 1,708 s to its last check) ended::

  SIGNOFF PASS gemm_core_1200_metal_mend: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +62.5 ps at SS (``wgt_valid`` into ``wgt_ready``'s flop), hold
+8.0 ps at FF (``wgt_data[10]``, as in release 1.4), 167.67 mW on
test=workload at TT, 11,799 synthesized cells (release 1.4: 11,757),
coverage 100% of lines and branches, 27 of 30 mutants caught (the
survivors of release 1.4), cells added, removed, moved and resized 0, and
124 nets routed again against release 1.4's final DEF. The excerpt is
``signoff/reports/gemm_core_1200_metal_mend.txt``.

``make metal-mend-paths`` on its extraction: setup at SS +111.8 ps into
``act_ready`` (+176.7 ps from ``act_valid``), +67.2 ps into ``wgt_ready``
(from ``wgt_valid``), +507.8 ps into the strobe's flop, +182.3 ps into the
count's bit 0 and +72.2 ps into ``hrdata_q[16]`` from bit 16's second
synchronizer stage; hold at FF +15.1 ps from ``act_valid``, +58.8 ps from
``wgt_valid``, +63.3 ps into the strobe's flop, +45.2 ps into the count's
bit 0 and +55.1 ps into ``hrdata_q[16]``.

6 Own checks and views
----------------------

``make -k THREADS=4 metal-mend-own-checks`` then passed in 1,751 s:
tile floorplan 57.84% and core 53.07% of their targets, widest channel
2.19 um, keep-out empty, SLVT 6.98% (tile) and 3.28% (top), cells 134,073
= 8 x 14,463 + 18,369, IR drop 0.38%, 0.88% and 1.26%, tile latency 160.9
to 169.1 ps at SS, insertion 416.5 ps, skew 46.9 ps and adjacent tile pins
0.6 ps apart at SS, flat setup +38.8 ps at SS and hold +19.5, +12.1 and
+6.5 ps at SS, TT and FF in func mode, tile views within 2.2, 1.2 and
0.8 ps of flat timing, the spare check as in section 3, and recovered
cells 80.3 ps (tile) and 139.0 ps (top) against reserves of 76.0 and
136.1 ps. ``make -k metal-mend-views`` (with the tape-out levels set, as
the working build holds no release 1.0 tile views) wrote and read back
every view of ``build/views-1.7``; the core's abstract equals release
1.3's, its views against its own timing differ by at most 300.0 ps at SS,
215.2 ps at TT and 172.3 ps at FF, each largest on ``hresetn`` (three of
798 slacks over 10 ps at each corner), and the reset ports timed from the
netlist and SPEF have 472.1 ps (``hresetn``) and 582.5 ps (``rst_n``) of
slack at SS.

7 CI
----

``bash .ci/run`` in a clean clone of commit d01e059 with an empty HOME
(run ci_metal_mend_a) passed all 89 steps in 1,899 s, while the working
build's sign-off of layout 4 ran beside it. Commit 436cc2a changes only
the change list and adds the new-path target, which CI does not run. CI
in a clean clone of commit bf41491, with the documents of this run, passed
all 89 steps in 1,651 s (run ci_metal_mend), beside three short spare-check
runs on releases 1.3 and 1.4 (section 3).

8 Not done
----------

- No release run of ``make signoff`` with release 1.7's steps.
- The glitch question of the gates in front of ``pass_taken_q`` while the
  strobe falls was not analysed.
- Whether a second run of the metal-only stage writes the same DEF byte
  for byte was not tried; the release run will show it.
