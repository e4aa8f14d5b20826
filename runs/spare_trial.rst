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
