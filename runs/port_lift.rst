Port registers lifted in the power-recovery core's tree
=======================================================

Run port_lift found why the power-recovery core (level
gemm_core_1200_low_power) failed sign-off's port skew at SS, changed the
core's tree stage, and signed the new layout off. Every layout was built
with ``THREADS=8`` from a build folder emptied at the start of the run.

1 Cause
-------

The layout of commit 6143b81 (final DEF sha256 50ca9d87) gave the same
figure as run power_goal in a clocks-only sign-off run (``signoff run
signoff/gemm_core_1200_low_power.toml --only clocks``, 560 s)::

  fail port_skew/func/SS/clk: 0.048299 ns (at most 0.04165), u_result.skid_count[0]$_DFF_P_/CLK at 0.4733, mean 0.425; 8 of 334 port registers over

An own session in OpenROAD read that run's parasitics and the constraints
at SS and printed the clock paths. The eight registers over the limit are
``u_result.skid_count[1:0]``, ``outstanding[1:0]``, ``read_slot``,
``write_slot``, ``res_valid`` and ``result_done``, on leaves 80 and 82
behind ``clkbuf_6_0__f_clk``. Their path passes eight tree buffers after
the root's delay buffers: ``clkbuf_0``, ``clkbuf_1_0_0`` (one load),
``clkbuf_2_0_0``, ``clkbuf_3_1_0``, ``clkbuf_4_1__f`` (one load),
``clkbuf_leaf_1`` (six loads: ``clkbuf_6_0__f`` and five clock gates),
``clkbuf_6_0__f`` and the leaf. The register nearest the mean,
``u_feeder.code_q[104]``, passes seven. Read from the same reports, the
other port registers lay within -14.8 to +16.5 ps of their mean and these
eight at +40.9 to +45.2 ps, so the extra level alone put them over.

2 Change
--------

Commit 6b0429c adds a step to the core's tree stage
(``flow/gemm_core_1200_low_power/tree.tcl``, "Port registers lifted"),
after the tiles' lead is set and before timing repair. It finds the
registers of clk at the start of a path to an output or the end of a path
from an input, reads each one's late arrival at SS on the placement's
estimate, and takes every one later than the mean of them all by more than
``tree(port_late)`` (12 ps) off its leaf. Those under one grandparent net
hang on a buffer of their own (``tree(port_buffer)``, BUFx6f) on that net,
at the middle of the group, one tree level higher. On this layout the
stage printed::

  tree: 338 port registers from -11.3 to +17.1 ps of the mean at SS before the lift
  tree: port_clock_lift_0 (BUFx6f_ASAP7_75t_R) on clknet_leaf_1_clk drives 8 registers
  tree: 338 port registers from -34.2 to +11.1 ps of the mean at SS after the lift

The eight registers lifted are those of section 1, at +12.2 to +17.1 ps on
the estimate. A clocks-only sign-off run of the new layout (621 s) read a
port skew of 19.1 ps at SS, and the item's row in ``tb/pending``, which
then matched nothing, was the one failure. The row is removed.

A whole sign-off run of that layout (``-j 10``) passed every check but
``levels``, since the tile's own run had not yet judged its GDS in that
build: setup +46.0 ps at SS and hold +10.9 ps at FF, against +64.1 and
+5.8 ps for run power_goal's layout. Its figures were not kept, since
that build's power counted no tile run (91.4 mW).

3 Sign-off
----------

Commit 5b93361 then dropped the zero-operand gating from the tile (run
zero_operand), and the core was built again on the new tile's views (final
DEF sha256 f8369609). On that layout the tree stage lifted another group::

  tree: 338 port registers from -18.5 to +18.0 ps of the mean at SS before the lift
  tree: port_clock_lift_0 (BUFx6f_ASAP7_75t_R) on clknet_5_0_0_clk drives 41 registers
  tree: 338 port registers from -15.0 to +9.6 ps of the mean at SS after the lift

The 41 registers are ``u_act_write.in_data`` bits on leaves 6 and 7. The
result path's eight registers of section 1 stood under 12 ps on the
estimate and kept their leaves. The whole sign-off run (``signoff run
signoff/gemm_core_1200_low_power.toml -j 12 --record``, 27 min 53 s, after
the tile's own run of run zero_operand) ended::

  SIGNOFF PASS gemm_core_1200_low_power: 30 passed; not applicable: antenna, rebuilt, faults, record

with power_mw 153.76 (goal 156.0), setup +52.1 ps at SS (``res_ready`` to
``u_result.outstanding[1]``), hold +9.8 ps at FF and a port skew of
30.3 ps at SS against 41.65 ps. Read from that run's reports, the latest
port registers are the same eight of the result path, at +24.1 to
+24.6 ps from their mean against +40.9 to +45.2 ps in section 1, and the
earliest ``u_weight_loader.in_data`` at -21.1 ps. The run wrote its figures
to ``runs/signoff.csv``, and its excerpt is
``signoff/reports/gemm_core_1200_low_power.txt``.

4 Weakness
----------

The step judges on the placement's estimate, which read the result path's
registers 25 to 30 ps earlier than the routed wires do (section 1: +17.1
against +45.2 ps). It lifted them on one layout and not on the other, and
the routed core passes with 11.4 ps to spare. A layout change that moves
that branch can bring the item back. Judging the lift on the routed wires,
in the ECO stage, was not tried.

5 Earlier releases in the same build
------------------------------------

The frozen check and the netlist runs of release 1.5 needed releases 1.0
to 1.3 in the working build, which were built with the make targets of
their ``make signoff`` steps at ``THREADS=8`` and ``4``. Their final DEFs
equal run release_1_4's: gemm_tile d2cf9375, gemm_core 7f3af3ca,
gemm_core_progress 81f207c6, gemm_tile_1200 ad0f50ad, gemm_core_1200
f987c8a1, gemm_tile_1200_spare 9e1c9648 and gemm_core_1200_spare 7358d090.
