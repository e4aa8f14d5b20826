Metal-only trials on the tape-out build
=======================================

Run spare_trial made one function-preserving change at each level of the
tape-out build with the metal-only stage (``make
spare-gemm_tile_1200_spare_trial`` and ``spare-gemm_core_1200_spare_trial``,
``THREADS=2`` to 4), and signed each off with ``signoff run
signoff/LEVEL_trial.toml --only frozen,equiv,slack,routing`` into its own
folder. The change lists are tests/cases/spare_trial_tile.txt and
spare_trial_core.txt. Each moves one LVT spare buffer's input from its tie
onto the net that drives a register's D pin, and the register's D onto the
buffer's output, on a path through a cell that recovery swapped at the
level's margin. The cluster nearest the register gave the buffer. The
trials ran on the final databases of commit bacd7b8.

1 Trials on the first build
---------------------------

The stage routed the three changed nets alone (the net into the buffer,
the buffer's output and the tie that lost a load), with no router
violation, and every cell and fill cell kept its master, place and orient.
The results are listed in the following table (slack at SS in func mode
at sign-off, ps).

=================================  ==========================  ==========================
Figure                             Tile                        Core
=================================  ==========================  ==========================
register                           PE (1, 6) sum[23]           u_drain.write_data[179]
recovered cell on the path         u_pe._249_, LVT to RVT      rebuffer21098, LVT to RVT
flow slack of the path             92.0                        181.0
spare buffer, distance             spare_9_bufx2_4, 2.1 um     spare_16_bufx2_4, 3.6 um
endpoint slack before, after       87.8, 64.9                  100.5, 75.5
worst setup, hold of the level     36.7, 3.0                   67.5, 5.4
frozen: base layers, ports, pins   0 changes                   0 changes
cells added, removed, moved        0, 0, 0                     0, 0, 0
nets rerouted                      3                           3
equivalence                        PASS (5 of 5)               PASS (6 of 6)
=================================  ==========================  ==========================

Both runs ended SIGNOFF PARTIAL with frozen, equiv, slack and routing
passed, the only checks asked for. The tile's buffer cost 22.9 ps and the
core's 25.0 ps at their endpoints, within the reserves of 76.0 and
136.1 ps that the margins hold for a spare at the full reach. The core's
endpoint reads 100.5 ps at sign-off before the change, less than the
181.0 ps of the path through the recovered cell, since its worst path
comes from another register. The worst setup and hold of both levels did
not change.

Not run: a trial of the slowest spare (an XOR at the full reach behind an
RVT x1 driver), whose cost the margin is sized for (run spare_cost), and a
trial that takes a spare flop.

2 The core's trial on the rebuilt core
--------------------------------------

After the supply fix (run spare_signoff, section 3) the core's final
database changed and its recovery swapped other cells, so the core's
change list was chosen again on the final database of commit 70cb576, by
the same rule: the swapped cell with the least flow slack whose worst path
ends at a register, and the spare buffer nearest that register. That is
``rebuffer22600`` (INVx3, LVT to RVT at 181.3 ps) on the path from
``u_result.skid_count[1]`` to ``u_result.res_data[118]``, and
``spare_26_bufx2_4``, 6.7 um from the register. The change list
(tests/cases/spare_trial_core.txt, commit f258918) puts the buffer into
the register's D net ``u_result._1116_``. ``make
spare-gemm_core_1200_spare_trial THREADS=4`` and its sign-off with
``--only frozen,equiv,slack,routing -j 4`` gave the following.

::

  metal: 3 nets routed again: spare_26_tie_low, spare_trial_net_0, u_result._1116_
  SIGNOFF PARTIAL gemm_core_1200_spare_trial (not signed off): 4 passed; not run: lock, design, bench, ...

=================================  ==========================
Figure                             Core of 70cb576
=================================  ==========================
register                           u_result.res_data[118]
recovered cell on the path         rebuffer22600, LVT to RVT
flow slack of that path            181.3
spare buffer, distance             spare_26_bufx2_4, 6.7 um
endpoint slack in the flow         106.9 before, 74.5 after
endpoint slack at sign-off, after  67.9
worst setup, hold of the level     71.5, 8.1 before; 67.9, 8.1 after
frozen: base layers, ports, pins   0 changes (5 of 5 items)
nets rerouted                      3
equivalence                        PASS (6 of 6)
=================================  ==========================

The endpoint's worst path comes from the ``res_ready`` port, not through
the recovered cell, so its slack before the change (106.9 ps in the flow)
is less than that path's 181.3 ps. The buffer cost 32.4 ps there in the
flow's timing, within the top's reserve of 136.1 ps, and made the endpoint
the level's worst at sign-off (67.9 ps). Sign-off's report lists only the
worst paths, so the endpoint's slack at sign-off before the change is
known only to be above the fifth-worst endpoint's 72.4 ps. The tile's
trial ran on a final database that the supply fix left byte for byte, so
section 1 stands for it. Its figures in the table of section 1 for the core
belong to the core of commit bacd7b8.

3 Trials with the slowest spare
-------------------------------

The margins are sized for the slowest spare, an LVT XOR passing its first
input, behind an RVT x1 driver at the reach (specification, section 12;
run spare_cost). Both levels were tried with it on the same registers as
above, on the final databases signed off in run spare_signoff, in the
working build. The trial settings of commit 8923e06 read the change list
named by TRIAL_CASE: ``TRIAL_CASE=tests/cases/spare_trial_LEVEL_xor.txt
make spare-gemm_LEVEL_1200_spare_trial THREADS=4`` with ``signoff run
signoff/gemm_LEVEL_1200_spare_trial.toml --only frozen,equiv,slack,routing
-j 4`` into build/signoff/gemm_LEVEL_1200_spare_trial_xor, and then ``make
spare-trials-xor THREADS=4 SIGNOFF_CORES=4`` (exit status 0 in 7 min
26 s), which found both stages up to date and repeated both sign-off runs
with the same verdicts and figures. Each change list moves the XOR's
second input from its cluster's tie-high net to its tie-low net, so that
it passes its first, and takes the cluster farthest from the register
within the level's reach.

=================================  ==========================  ==========================
Figure                             Tile                        Core
=================================  ==========================  ==========================
register                           PE (1, 6) sum[23]           u_result.res_data[118]
spare, distance from the register  spare_15_xor2x1_9, 14.3 um  spare_15_xor2x1_9, 34.0 um
reach of the level                 15 um                       40 um
endpoint slack at sign-off         87.8 before, 43.4 after     9.9 after
endpoint slack in the flow         47.2 after                  106.9 before, 20.0 after
cost at the endpoint               44.4 (sign-off)             86.9 (flow)
reserve of the margin              76.0                        136.1
worst setup, hold of the level     36.7, 3.0 (unchanged)       9.9, 8.1
frozen (5 items), equivalence      PASS, PASS (5 of 5)         PASS, PASS (6 of 6)
nets rerouted, cells changed       4, 0                        4, 0
=================================  ==========================  ==========================

::

  metal: 4 nets routed again: g_row\[1\].g_col\[6\].u_pe._104_, spare_15_tie_high, spare_15_tie_low, spare_trial_net_0
  metal: every one of 55398 cells kept its master, place and orient
  SIGNOFF PARTIAL gemm_tile_1200_spare_trial (not signed off): 4 passed; ...
  metal: 4 nets routed again: spare_15_tie_high, spare_15_tie_low, spare_trial_net_0, u_result._1116_
  metal: every one of 1126611 cells kept its master, place and orient
  SIGNOFF PARTIAL gemm_core_1200_spare_trial (not signed off): 4 passed; ...

Both trials passed the four checks asked for, and both costs stayed
within the reserves. In the core the register's worst path is not the one
through the recovered cell but a budget path from the ``res_ready`` port
(106.9 ps in the flow), whose cells recovery kept since it lies below the
margin. The XOR on the register's D net taxes that path too, and left it
9.9 ps at sign-off, behind ``u_result._2630_`` (AO21x1, RVT) driving
34 um of wire: the driver took 63.8 ps and the XOR 52.2 ps. The margin thus
protects the paths through recovered cells, as it was meant to; a change
on a net that also carries a path below the margin has only that path's
own slack, and at the full reach of 40 um this one would have had less.
This is a property of the plan, not of the trial, and is listed among the
release's open items.

The trials leave the XOR's databases in the trial folders; the next
``make spare-trials`` builds the buffer trials again, since the stage's
key follows the change list. Built again that way after the XOR trials,
with the trial settings that read TRIAL_CASE, the buffer trials' final
DEFs (sha256 930fa363 for the tile, e14bb7c4 for the core) equal those of
run release_1_3, which ran on the settings before that change. Not run: a trial that takes a spare flop.
