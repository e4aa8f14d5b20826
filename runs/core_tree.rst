Top clock trees
===============

The top's clock stage (``4_2_tree``) builds three things from the placed
and stitched top. The tree builder makes one tree for the registers of clk
(4,936 sinks) and one for those of hclk (68 sinks). The eight tile clock
pins get a spine of their own, and each SRAM clock pin a buffer of its own
on the register tree. The tile and SRAM clock pins are taken off the clock
net before the tree builder runs, since it would otherwise put them on one
macro tree apart from the registers.

The spine is a binary tree of equal BUFx12f buffers 3.5 um west of the
tile column: its root at the middle of the column, then the middles of each
half and of each pair of tiles, so that every tile pin sees the same cells
and wire. Two repeaters bring the clock from the register tree's root to
the spine's root. The tile pins must lead the registers' mean arrival by
about 190 ps at SS, since the tiles add their own tree behind the pin. The
stage measures that lead and puts BUFx2 delay buffers ahead of whichever
side is early, until it is within 12 ps.

1 SRAM clocks
-------------

Run core_sram_clock hung each SRAM clock pin straight onto the net above
the leaf buffer nearest to it. The SRAM pin loads its net like about 50
flops (25 fF), and two SRAMs stood 44 and 55 um from their nearest leaf, so
the registers under those nets came late. The layout tool's clock report
showed the compute flops from 389.6 to 583.7 ps at SS, with
``u_sequencer.result_bank`` 75 ps above the registers' median.

In the next try the SRAM hung two levels above its leaf, behind a buffer of
its own, so that it was clocked a buffer earlier and needed less hold
padding. After global routing the accumulator SRAMs were then clocked up to
90 ps before the flops that launch their addresses.

::

  u_acc_b2.u_macro/addr_in[3] (fakeram_256x128) 1345.00 1458.57 -113.57 (VIOLATED)
  u_acc_b2.u_macro/addr_in[4] (fakeram_256x128) 1345.00 1453.95 -108.95 (VIOLATED)

Each SRAM now gets a BUFx12f that stands beside the nearest leaf buffer,
hangs on the leaf buffer's own input net and drives the way to the pin, so
the SRAM is clocked with the registers around it. Its inputs then need the
full 50 ps of hold, which hold repair pads with the kit's HB hold cells,
freed for that repair alone. That took the tree stage's hold buffers from
4,823 to 1,788 in one try.

2 Shift mode hold
-----------------

Run core_tree_shift repaired hold in the main mode and then again with the
shift mode's constraints, as the tile does. In shift mode every path runs
at 5 ns, so that repair put 324 buffers on paths that are critical at
941 ps, most on the res_ready tree, and setup at SS fell from -26.8 to
-124.1 ps.

::

  u_result.skid_count[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1349.37 1473.47 -124.09 (VIOLATED)
  u_result.res_data[61]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1334.26 1443.23 -108.98 (VIOLATED)

The kit's scan flop has no condition on its SI checks, so the shift paths
from each QN to the next SI are timed in the main mode too. Hold is now
repaired there alone, where setup is seen, and the stage reports the shift
mode's hold, which was 24.7 ps at SS and 2.5 ps at FF at the tree stage of
run core_route. The sign-off run gave the same hold slack in all three
modes.

3 Figures
---------

The clock figures of the final layout (run core_route) are given in the
following table. The flat rows come from the project's own check of the
flat top (``make check-clock``), which reads the netlists and extracted
parasitics of the top and all eight tiles and takes each pin's arrival as
the mean of its early and late arrival. The other rows come from the layout
tool's extraction after fill (``6_1_fill.SS.tiles.rpt``,
``6_1_fill.FF.tiles.rpt``), where the tiles' own trees count by the clock
tree paths of their Liberty views and the SRAM clock pins count too, and
from the sign-off run of core_route.

===================================================  ===========  ===========
Figure                                               SS           FF
===================================================  ===========  ===========
Tile clock pin arrival, flat (ps)                    197.3-199.7  117.8-119.1
Largest step between adjacent tiles, flat (ps)       2.2          1.1
Insertion to any compute flop, flat (ps)             376.2        227.9
Skew over 26,936 compute flops, flat (ps)            17.7         23.9
Registers' mean arrival, sign-off (ps)               402.5        227.0
Tile clock pin arrival, layout tool, derated (ps)    207.3-239.0  118.0-135.7
Lead of the tile pins, layout tool (ps)              180.0        100.2
Insertion with views and SRAMs, derated (ps)         464.1        268.5
Skew with views and SRAMs, derated (ps)              124.6        73.1
Skew with views and SRAMs, without derates (ps)      91.6         54.1
===================================================  ===========  ===========

The largest step between adjacent tiles lies between u_tile3 and u_tile4,
which hang on the two halves of the spine. The flat insertion ends in
u_tile2 and the earliest compute flop is a top register of the weight
loader. The sign-off run reads 14.9 ps of skew between the top's own
registers, a largest clock slew of 24.3 ps at TT and the port registers
within 7.2 ps of the mean. The register tree has 258 buffers, a depth of
nine to ten cells and 6,851 um of wire, and the spine nine buffers, with
two BUFx2 ahead of the register tree's root for the lead. The latest SRAM
clock at SS is that of ``u_acc_a2``, whose nearest leaf stands 54.5 um away
below the keep-out.

4 Not checked
-------------

The flat figures rest on the project's own extraction of both levels, not
on the sign-off timer's, which times the top's registers alone and the
tiles by their views.
