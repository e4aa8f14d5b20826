Data-port ready and pass-count mend, release 1.6
================================================

Run mend made release 1.6: the mend's patches on release 1.5's patched
copy, the simulator runs that show each defect on release 1.5's RTL and
its absence on the mended copy, the core laid out anew on release 1.5's
tile, and its sign-off. It ran in the working build (``THREADS=8``) of
the commits named below, beside run release_1_5b, which held two core
sign-off runs of 16 GB at a time, so the mend's whole sign-off waited for
that run to end.

1 The defects on release 1.5's RTL
----------------------------------

The mend's bench patch alone, on a copy of release 1.5's patched RTL
(``make mend-before``, commit bbefecb), gave these first reports::

  pass before-late_act: ERROR 591.097 ns [host_late] job 1 (M 1, P 1) stalled for 608 cycles: activation 0 of 1, weight words 24 of 24, 3 result beats outstanding
  pass before-late_fall: ERROR 84.633 ns [host_late] act_ready fell with no transfer at the edge before
  pass before-half_act: ERROR 591.097 ns [host_half] job 1 (M 1, P 1) stalled for 608 cycles: activation 0 of 1, weight words 24 of 24, 3 result beats outstanding
  pass before-half_wgt: ERROR 591.097 ns [host_half] job 1 (M 1, P 1) stalled for 608 cycles: activation 1 of 1, weight words 23 of 24, 3 result beats outstanding
  pass before-half_fall: ERROR 122.951 ns [host_half] wgt_ready fell with no transfer at the edge before
  pass before-twin: ERROR 228.742 ns [passes] gemm_core_tb.dut.u_control.u_pass_crossing.u_pass_strobe_check: state loaded on the pass strobe moves in 2 bits, from 000000000 to 000020001

A late host on the weight port alone (``+host_port=wgt``) ended its first
job of M = 1, P = 1 on release 1.5's RTL; the run then stalled on the next
job, whose activation host was late too. That case therefore has no entry.
On release 1.5's RTL, test=workload, whose hosts keep valid high, still
passed with the ready check on and accepted 96.2% of the cycles.

2 The mended copy
-----------------

``make -k mend-sim`` (commit bbefecb) passed all 97 runs in 688 s: 15
bench runs with the unit checks, the gate checks of release 1.5 and the
pass strobe check (test=workload accepting 96.2%, as in release 1.5), 18
reset runs from random start states, the four-state check on the RTL, 28
runs with late synchronizers, 28 with the pass count preset near the end
of its range, the six entries above, and the four-state check on the
routed netlist. The first ``mend-wrap`` had failed to compile, since the
locked preset module sets the twin; the bench patch now presets the Gray
word alone (commit a039fc5).

Sign-off's design check first failed on 14 bench runs, at most 12 being
allowed; test=hosts now runs both host tests, and sign-off runs release
1.5's runs without test=random seed 3 plus test=hosts (commit bbefecb,
design check 14 of 14). Sign-off's bench, coverage and mutant checks on
commit 0451137 passed: 18 of 18 bench items, coverage 3 of 3, 27 of 30
mutants caught. The survivors are a bit of ``u_feeder.flight``, the pipe
clock of a PE inverted at its swap gate, and ``u_acc_b1``'s chip enable
stuck at 1, which the locked SRAM wrapper check catches on a hand-made
copy (run low_power_checks).

3 Layout
--------

``make -S mend-gemm_core-gds mend-gemm_core-netlist`` built the core in
430 s (commit 0451137, final DEF sha256 c08abd75). The flow's own figures
at the stages' ends, against release 1.5's core built in the same folder
(sha256 f8369609, as in run release_1_5):

=================================  ===========  ===========
Figure                             1.5          1.6
=================================  ===========  ===========
SS setup after input hold, ps      +52.3        +62.3
FF hold after input hold, ps       +10.5        +7.6
Worst AHB-Lite input hold at FF    21.2 ps      20.1 ps
Input hold cells added             59           56
=================================  ===========  ===========

``signoff run --only slack,electrical -j 2`` (866 s) passed 72 of 72
timing and 19 of 19 electrical items, setup +64.9 ps at SS and hold
+6.8 ps at FF. ``make -k mend-views`` wrote and read back every view of
``build/views-1.6`` (479 s); the core's views against its own timing
differ by at most 24.7 ps at SS (one of 798 slacks over 10 ps), 17.1 ps
at TT (two) and 12.3 ps at FF (one), and the reset ports read 1.6 to
11.1 ps pessimistic.

4 Sign-off and own checks
-------------------------

Once run release_1_5b's core sign-off runs had ended, the whole sign-off
run of the level (``signoff run signoff/gemm_core_1200_low_power_mend.toml
-j 6 --record``, commit 3cf516b, 2,363 s) ended::

  SIGNOFF PASS gemm_core_1200_low_power_mend: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +64.9 ps at SS (``res_ready`` to ``u_result.skid_count[1]``),
hold +6.8 ps at FF, 153.89 mW on test=workload at TT against the goal of
156.0 mW, 10,690 synthesized cells (release 1.5: 11,017), coverage 100%
of lines and branches, 27 of 30 mutants caught, and the frozen check
holding ports, pins, pin order and outline to release 1.2's core. Its
figures went to ``runs/signoff.csv``, so the record check did not compare
(commit 8dac851).

``make -k THREADS=4 mend-own-checks mend-check-spares-bad`` then passed in
1,966 s: tile floorplan 57.84% and core 52.97% of their targets, widest
channel 2.19 um, keep-out empty, SLVT 6.86% (tile) and 3.74% (top), cells
127,460 = 8 x 13,618 + 18,516, IR drop 0.40%, 0.89% and 1.29%, tile
latency 169.3 to 175.0 ps at SS, insertion 435.3 ps, skew 45.0 ps and
adjacent tile pins 1.6 ps apart at SS, flat setup +26.0 ps at SS and hold
+23.8, +14.0 and +7.2 ps at SS, TT and FF in func mode, tile views within
3.6, 2.3 and 1.5 ps of flat timing, spares 1.22% of the tile (reach
13.31 um) and 1.68% of the top (reach 30.35 um), recovered cells 84.0 ps
(tile) and 174.0 ps (top) against reserves of 76.0 and 136.1 ps, and the
spare check failed its spoiled layout, as it must.

5 CI
----

``bash .ci/run`` in a clean clone of commit 3cf516b with an empty HOME
(run ci_mend_a) failed one step, release 1.6's core floorplan targets:
on the tile's placed views, global placement left
``u_result.res_data[113]`` 0.5 um inside the keep-out's hard blockage,
and the floorplan check read that placement. On that clone's legal
placement (``3_3_detail.def``) every placed target held. Commit 1c0ba66
holds the cores' placed targets on the legal placement, and CI in a clean
clone of it (run ci_mend) passed all 81 steps in 1,360 s. CI in a clean
clone of commit 97da527, which added the release documents' defect
sections, passed all 81 steps in 1,291 s (run ci_mend_b).

6 Not done
----------

No ``make signoff`` has run with release 1.6's steps. The tape-out core
(release 1.4) is not mended; what its netlist offers for a metal-only
change was read but no change was made.
