Power goal of the power-recovery build
======================================

The core of release 1.5 must draw at most 156.0 mW in sign-off's
``power_mw`` on test=workload at TT, with each of the eight tiles counted at
its own run's figure on ``u_tile2``'s activity (Garret-GEMM core
specification, section 14). Run power_goal covers the two layouts that
were signed off for it, the flat power report of the first, and the one
change between them. Every layout ran at ``THREADS=4`` and every sign-off
run at ``-j 4`` to ``-j 8`` into build/signoff/gemm_tile_1200_low_power_full
and build/signoff/gemm_core_1200_low_power_full.

1 First layout
--------------

The first signed-off layouts of both levels (runs low_power_tile and
low_power_core) ended with every check of the tile passed and every check
of the core passed but the power goal:

::

  FAIL  goals        2 of 3 items passed
          fail power_mw: 157.62 (at most 156)

The flat power report of that layout (``make power-report power-hold
power-activity-tables POWER_RELEASE=1.5``, 4 threads, tables kept outside
the repository) put the core at 155.76 mW with every tile on its own
activity. Sign-off's figure is 1.86 mW higher, 1.00 mW of it because
``u_tile0``, the least active tile, is counted at ``u_tile2``'s activity,
and 0.87 mW because the tile's own run reads 0.125 mW more than the same
tile in the core on the same activity, 0.037 mW of it in the output port
buffers, which the own run loads with the limits' 5 fF. The changes of the tile's
units against release 1.4's flat report are listed in the following
table, the eight tiles together, in mW.

============================  ===========  ===========  ==========
Unit                          Release 1.4  First build  Change
============================  ===========  ===========  ==========
product registers             10.087       8.174        -1.913
multipliers and shifters      7.735        6.673        -1.062
pair decoders                 1.169        1.591        +0.422
column adders                 8.101        10.966       +2.865
tile clock tree               11.571       10.007       -1.564
sum registers                 25.100       25.380       +0.280
============================  ===========  ===========  ==========

The zero-operand gating (rank 4) saved 2.98 mW in the product registers
and multipliers, and the column adders took 2.87 mW more. They hold 1,431
more cells, 720 of them the zero mask's gates, and the rest are the
upsizing that repair made to close the product-to-sum path after the mask
took 42.5 ps of it at placement (run low_power_tile). Rank 4 so gave no
net saving on this layout, 0.31 mW more with the decoders. The hold cells
drew 3.33 mW of the flat core, 0.37 mW a tile, and the tile's own run
counted 0.456 mW of its 8.276 mW in 1,287 hold buffers, 676 BUFx4 and 611
BUFx2.

2 Hold cells of the tile
------------------------

The tile's hold repair had only buffers, since the flow bars the kit's
weak cells, the hold cells HB1 to HB4 among them, while the top frees
those for hold repair alone. The tile now does the same
(``tree(hold_cells)`` and ``eco(hold_cells)`` in its settings, commit
7c5389f). The tree stage and all after it ran again, and the figures are
listed in the following table.

=============================  ===========  =================
Figure                         First        Second
=============================  ===========  =================
Hold cells after the tree      1,287        501 HB, 8 buffers
Tile power, own run            8.276 mW     7.930 mW
Setup at SS, sign-off          26.3 ps      26.1 ps
Hold at FF, sign-off           5.0 ps       5.4 ps
Core power_mw                  157.62 mW    154.68 mW
Core setup at SS, sign-off     52.8 ps      64.1 ps
Core hold at FF, sign-off      4.3 ps       5.8 ps
=============================  ===========  =================

The output port buffers of the tile are HB cells too after the repair
(361 of them). The tile's second sign-off run ended:

::

  SIGNOFF PASS gemm_tile_1200_low_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

3 Port skew of the core
-----------------------

The core's second layout met the power goal and every check but one:

::

  FAIL  clocks       23 of 24 items passed, 590 s
          fail port_skew/func/SS/clk: 0.048299 ns (at most 0.04165), u_result.skid_count[0]$_DFF_P_/CLK at 0.4733, mean 0.425; 8 of 334 port registers over

The first layout read 32.3 ps there. The eight registers belong to the
result path and hang on leaves 79 to 84 of the register tree, which a
buffer below the net of the four accumulator SRAMs' clock gates feeds.
Their arrival in the core's own timing on sign-off's SS parasitics is 50 ps
after the registers' mean, and upsizing that net's driver, the buffer
below it and the six leaves moved it by 3 ps at most (probe, not kept).
Hanging the four gates a level higher read 52.3 ps in sign-off's clock
check (``--only clocks``), so that change was not kept. A trial step in
the tree stage that would move a port register more than 30 ps from the
mean to a leaf near the mean found none to move: at that stage, on
placement estimates, the farthest port register stood 18.1 ps after the
mean at SS (``u_act_write.in_data[59]``). The result path's registers
thus fall behind after the tree stage, and the trial step was not kept.
On the routed core at SS their clock passes eight buffers from the port,
two of them repeaters with one load, where the skew feeder's passes seven,
so the tree reaches the result path a level deeper than most of the
registers. This was read from one path report and not traced further. The item stands in tb/pending with its
figure, and the layout of section 2 was built again for the release, with
the same sign-off figures.

4 Not run
---------

The flat power report of the second layout is run power_report_1_5. A
layout with rank 4 taken out was not run.
