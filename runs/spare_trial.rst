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
