Zero-operand gating laid out without and with
=============================================

Run zero_operand built the power-recovery tile (level
gemm_tile_1200_low_power) without rank 4, the zero-operand gating, and set
its sign-off figures beside those of the same tile with it (run
power_goal, section 2). The sign-off runs were whole runs of
``signoff/gemm_tile_1200_low_power.toml``.

1 The build without it
----------------------

A clone of commit 6b0429c took the three tile files (``gemm_tile.v``,
``pair_decoder.v``, ``pe.v``) out of ``eco/low_power/rtl.patch`` and built
the tile in a build folder of its own with ``make
low-power-gemm_tile-gds low-power-gemm_tile-netlist
low-power-gemm_tile-views THREADS=4`` (2 min 5 s). Its sign-off run (17 min
19 s at ``-j 4``) passed every check but two: ``frozen``, since that
clone's build held no release 1.2 tile to compare with, and ``record``,
since its figures differ from the recorded ones of the tile with rank 4.

Commit 5b93361 then dropped rank 4 from the patch. The working build's
tile (``THREADS=8``) came out with the same final DEF (sha256 9abfe74d), and its whole
sign-off run (``-j 12 --record``, 9 min 18 s) ended::

  SIGNOFF PASS gemm_tile_1200_low_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

2 Figures
---------

The tile's sign-off figures are listed in the following table, with rank 4
from run power_goal and without it from this run. The floorplan's
utilization is that of the floorplan check (``make
gemm_tile_1200_low_power-check-floorplan``) on each build.

===============================  =========  ============
Figure                           With it    Without it
===============================  =========  ============
power_mw, workload at TT         7.930      7.747
setup at SS, ps                  +26.1      +24.0
hold at FF, ps                   +5.4       +5.7
synthesized cells                12,868     11,673
cell area, um2                   2,228.3    2,087.1
wire length, um                  51,399     48,321
floorplan utilization            61.0%      57.8%
===============================  =========  ============

With rank 4 the tile drew 0.183 mW more, eight copies 1.47 mW in the
core's count. Run power_report_1_5 had found the same on the flat core
with rank 4: product registers -1.92 mW and multipliers -1.06 mW against
decoders +0.34 mW and column adders +2.86 mW, a net cost of 0.22 mW. The
plan keeps a measure only where the build's own figures show its saving,
so rank 4 is dropped, and the tile's floorplan is back under the 58%
target on release 1.2's outline.

3 Where it stays
----------------

The dropped patch stands in ``eco/low_power/dropped/zero_operand.patch``,
to be applied after ``eco/low_power/rtl.patch``, outside every build, make
target and CI step. Its checks (zero flags, product gates, PE hold and
masked sum) and their eleven broken copies stand at commit 6b0429c in
``tb/low_power_checks.sv`` and ``tools/low_power.mk``. The north register's
check stays, and its broken copy now clocks that register from a swap
gate. All 90 simulator runs of the patched RTL passed after the change
(bench with checks, the 9 broken copies each failing on its check, random
start states, four-state, late synchronizers, pass count presets).

4 The tile's metal-only trial
-----------------------------

The trial's change list (``tests/cases/low_power_trial_tile.txt``) named
the synthesized net that drove D of ``product[8]`` in PE (3, 7) in the tile
with rank 4 (``u_pe._216_``). Without rank 4 the PE's nets are numbered
anew, and in run release_1_5 the trial's sign-off failed equivalence on
that register (``1 of 2768 registers' next states differ``). The list now
names the net that drives that D pin in the new tile (``u_pe._195_``, the
output of ``u_pe._370_``, an AO331x1), with the same spare buffer 4.5 um
from the flop. ``make low-power-trials SIGNOFF_CORES=6`` in the working
build then rerouted 3 nets and ended SIGNOFF PARTIAL with the four checks
it asks for passed (frozen, equiv, routing, slack; setup +24.0 ps and hold
+5.7 ps, as the tile's own run). Whether the path holds a cell that
recovery swapped was not read on the new tile.
