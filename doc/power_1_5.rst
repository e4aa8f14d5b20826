==============================
Garret-GEMM release 1.5 power
==============================

1 Measurement
=============

Release 1.5's core (``gemm_core_1200_low_power``) is eight copies of the
power-recovery tile ``gemm_tile_1200_low_power`` and a top with ten SRAMs,
each SRAM clocked through a gate on its chip enable. Sign-off reports
153.76 mW for it on test=workload at TT against the goal of 156.0 mW, with
each tile counted at its own run's 7.747 mW on ``u_tile2``'s activity (runs
zero_operand and port_lift). This report analyses the layouts of commit
cd74296 flat, by the method of release 1.4's report (Garret-GEMM release
1.4 power, section 1): the routed core with its eight routed tiles, the TT
extractions of both levels' sign-off runs and the SAIF of test=workload on
the routed netlists. Every figure is from run power_report_1_5, section 5
(runs/power_report_1_5.rst) unless another run is named, and is in mW at
TT.

The inputs of the analysis are listed in the following table.

=================  ===========================================================
Input              Source
=================  ===========================================================
Top netlist        routed netlist of level ``gemm_core_1200_low_power``
Tile netlist       routed netlist of level ``gemm_tile_1200_low_power``, read
                   for ``u_tile0`` to ``u_tile7``
Parasitics         TT extraction of the core's sign-off run and of the
                   tile's, both SIGNOFF PASS, on each tile
Liberty            ASAP7 TT views of RVT, LVT and SLVT cells, and copies of
                   the kit's SRAM views with ``rd_out`` timed from ``ce_in``
Constraints        core constraints in func mode at the 1200 MHz grade, clocks
                   propagated (clk 833 ps, hclk 2.0 ns)
Activity           SAIF of test=workload on the routed core with its eight
                   routed tiles, scope ``gemm_core_tb/dut``
Window             0 to 1289.151 ns, 1,547 clk cycles, the whole run, as
                   sign-off's power check
Corner             TT, 0.7 V, 25 C
=================  ===========================================================

The SAIF annotates all 491,618 pins of the analysis, and 1,648 of the
141,498 nets carry no parasitics. The analysis script, the group and unit
rules and the hold and activity tables are those of release 1.4. For
release 1.5 the report target selects the levels, their sign-off runs, the
limits of the power-recovery core (the same SRAM allowance of 54.0 mW), a
build folder of its own and release 1.4's tables as the comparison, and the
hold table accepts a tile without ``psum_in`` padding. The new cells fall
into release 1.4's units (run power_report, section 6): the ten SRAM gates
and six load-enable gates into the top clock tree.

The SRAM figures are estimates. They rest on the kit's typical-only SRAM
views and on the limits' allowance. The views charge the macro's clock pin
a fixed energy at every edge whatever the chip enable, 3.23 mW for each
SRAM in release 1.4. With the gates the views are charged only for the
edges that pass, so the saving of rank 1 is what that model gives, and a
macro that draws little on an edge without its chip enable would save
less. Glitches, IR drop and the SS and FF corners are not analysed.

2 Power by group and by unit
============================

The power of each group is listed in the following table against release
1.4's flat report (run power_report).

=====================  ===========  ===========  ==========  ==========
Group                  Release 1.4  Release 1.5  Change      Share
=====================  ===========  ===========  ==========  ==========
Clock network          15.667       12.847       -2.820      8.5%
Registers              42.394       41.844       -0.550      27.5%
Combinational          24.974       22.321       -2.653      14.7%
SRAMs, Liberty         34.472       20.920       -13.552     13.8%
SRAMs, allowance       54.000       54.000       0           35.5%
Total                  171.507      151.932      -19.575     100%
=====================  ===========  ===========  ==========  ==========

The top draws 91.689 mW with the allowance (106.103 mW in release 1.4) and
the eight tiles 60.243 mW (65.404 mW). The core's Liberty power of
97.932 mW splits into 69.200 mW internal, 27.349 mW switching and
1.384 mW leakage.

The tile units of the eight tiles together are listed in the following
table, with the cells of one tile.

========================  ======  ==========  ======  ==========  ==========
Tile unit                 Cells,  1.4         Cells,  1.5         Change
                          1.4                 1.5
========================  ======  ==========  ======  ==========  ==========
PE product registers      721     10.087      722     10.021      -0.066
Sum registers             3,183   25.100      2,613   22.863      -2.237
Active-weight registers   945     0.365       949     0.361       -0.004
Shadow-weight registers   823     1.071       638     0.895       -0.176
Multipliers and shifters  4,499   7.735       4,461   7.555       -0.180
Column adders             3,558   8.101       3,557   8.008       -0.093
Pair decoders             194     1.169       171     1.149       -0.020
Tile clock tree           151     11.571      122     9.210       -2.361
Rest                      389     0.205       385     0.182       -0.023
All                       14,463  65.404      13,618  60.243      -5.161
========================  ======  ==========  ======  ==========  ==========

The sum registers lost 570 cells a tile, most of them ``psum_in`` padding
(section 5).

The top units are listed in the following table.

========================  ======  ==========  ======  ==========  ==========
Top unit                  Cells,  1.4         Cells,  1.5         Change
                          1.4                 1.5
========================  ======  ==========  ======  ==========  ==========
Drain accumulator         6,053   5.271       6,036   5.360       +0.089
Result read path          2,452   0.962       2,037   0.700       -0.262
Activation write path     1,372   0.874       1,453   0.903       +0.029
Weight loader             1,726   0.767       1,404   0.504       -0.263
Skew feeder               3,813   5.208       3,948   5.186       -0.022
Sequencer                 530     0.140       585     0.155       +0.015
Control                   824     0.163       876     0.165       +0.002
Top clock tree            298     4.095       441     3.637       -0.458
Activation SRAMs          22      6.886       24      4.702       -2.184
Weight SRAMs              20      6.723       20      1.868       -4.855
Accumulator SRAMs         16      20.872      13      14.358      -6.514
Rest                      1,253   0.142       1,220   0.151       +0.009
All                       18,379  52.103      18,057  37.689      -14.414
========================  ======  ==========  ======  ==========  ==========

The SRAM rows exclude the 54.0 mW allowance. The drain's rise of 0.089 mW
was not traced.

3 Comparison with sign-off
==========================

Sign-off's 153.759 mW is the top's cells (16.834 mW), the SRAMs' Liberty
power (20.950 mW), the allowance (54.0 mW) and eight times the tile's own
run on ``u_tile2``'s activity (7.747 mW, 61.975 mW). As in release 1.4 the
flat run was repeated with sign-off's activity scripts (the reference),
and the terms are compared in the following table.

====================  ==========  ==========  ==========  ==========  ==========
Term                  Flat        Reference   Sign-off    Activity    Analysis
====================  ==========  ==========  ==========  ==========  ==========
Top cells             16.769      16.842      16.834      -0.072      +0.008
SRAMs, Liberty        20.920      20.950      20.950      -0.030      0
SRAMs, allowance      54.000      54.000      54.000      0           0
Tiles                 60.243      61.003      61.975      -0.761      -0.972
Core                  151.932     152.795     153.759     -0.863      -0.964
====================  ==========  ==========  ==========  ==========  ==========

Activity is the flat figure less the reference, analysis the reference
less sign-off. Sign-off's figure covers the flat one by 1.827 mW, where in
release 1.4 it lay 3.841 mW below it. Of the margin, 0.506 mW comes from
``u_tile0``, which sign-off counts at ``u_tile2``'s activity, and
0.972 mW from the tile's own run, which reads each tile about 0.12 mW above
the same tile in the core.

The tile's sign-off takes its activity from ``u_tile2``, and the reference
runs that script on every tile. Each tile is compared with the tile's own
run in the following table.

==========  ========  =========  ========  ========  ========  ========  ========
Tile        Flat      Reference  Own run   Activity  Inputs    Outputs   Inside
==========  ========  =========  ========  ========  ========  ========  ========
u_tile0     7.122     7.628      7.747     -0.506    +0.002    -0.115    -0.005
u_tile1     7.584     7.625      7.747     -0.041    -0.001    -0.115    -0.005
u_tile2     7.610     7.625      7.747     -0.015    -0.001    -0.115    -0.005
u_tile3     7.584     7.624      7.747     -0.040    -0.001    -0.116    -0.005
u_tile4     7.586     7.625      7.747     -0.039    -0.001    -0.115    -0.005
u_tile5     7.601     7.624      7.747     -0.023    -0.001    -0.116    -0.005
u_tile6     7.570     7.624      7.747     -0.054    -0.001    -0.116    -0.005
u_tile7     7.585     7.629      7.747     -0.044    -0.001    -0.111    -0.005
==========  ========  =========  ========  ========  ========  ========  ========

Inputs, outputs and inside split the reference less the own run. As in
release 1.4, nearly all of it lies in the output port buffers, which the
own run loads with the constraints' 5 fF.

``u_tile2`` is still the most active tile with a live ``psum_in``, at
7.610 mW, ahead of ``u_tile5`` (7.601 mW) and tiles 1, 3, 4, 6 and 7
(7.570 to 7.586 mW). Sign-off's activity source therefore still follows
the most active tile, and the own run lies 0.137 mW above its flat figure.
``u_tile0`` draws 7.122 mW, 0.488 mW below ``u_tile2``.

4 Savings by rank
=================

Each rank's saving is read as release 1.4's flat figure less release
1.5's, on the same bench and data (section 5). The estimates are those of
the Garret-GEMM core specification, section 14, and of Garret-GEMM release
1.4 power, section 6 (runs power_trials and power_report). The ranks and
their savings are listed in the following table. A positive saving lowers
the power.

=====  ================================  ===========  ===========  ================================
Rank   Measure                           Estimate     Measured     Read on
=====  ================================  ===========  ===========  ================================
1      SRAM clock gates                  13.6         13.552       SRAMs, Liberty (13.447 with the
                                                                   gates' own 0.105)
2      Smaller leaves and clusters of    2.2 to 2.6   2.361        tile clock tree
       48 in the tile tree
3      Abutment hold credit on           up to 1.8    1.478        ``psum_in`` padding, with the
       ``psum_in``                                                 kit's hold cells
4      Zero-operand gating               1.5 to 2     not built    the tile drew 0.183 mW more
                                         net                       with it (run zero_operand)
5      Load-enable clock gates           about 0.75   0.525        result read path and weight
                                                                   loader (0.484 with the gates)
6      Smaller leaves in the top tree    about 0.7    0.458        top clock tree, with the 16 new
                                                                   gates of ranks 1 and 5
7      Fewer hold cells at the SRAM      up to 0.35   0.105        hold cells at the SRAM inputs
       inputs
none   Kit's hold cells in the tile      none         0.538        tile hold cells beyond the
                                                                   padding
=====  ================================  ===========  ===========  ================================

The saving of every unit together is 19.575 mW. The following paragraphs
give each rank's basis and where it cannot be separated from another.

**Rank 1.** The SRAMs' Liberty power fell by 13.552 mW, the activation
SRAMs by 2.184 mW, the weight SRAMs by 4.855 mW and the accumulator SRAMs
by 6.514 mW. Each SRAM's internal power now scales with its gate's enable
share (section 5), 66.2% for the accumulator and activation SRAMs and
24.8% for the weight SRAMs, as the views' model gives. The ten gates draw
0.105 mW of their own in the top clock tree. The figure is an estimate of
the views' model (section 1).

**Rank 2.** The tile clock tree fell by 2.361 mW with 29 fewer cells a
tile. With rank 4 dropped, no other measure adds cells to the tile's tree.

**Rank 3.** The ``psum_in`` padding fell from 733 cells and 0.255 to
0.261 mW a tile in tiles 1 to 7 to 285 cells and 0.047 to 0.048 mW, from
1.810 to 0.332 mW for the core. With the credit the flow also repairs hold
at ``psum_out`` and ``wgt_out`` (run abutment_budget). The tile's hold
cells are the kit's HB cells in release 1.5 and BUFx2 and BUFx4 in
release 1.4, so the credit's share of the 1.478 mW cannot be separated from
the kit's hold cells.

**Rank 4.** The zero-operand gating is not in the build. Laid out, the
tile drew 7.930 mW with it and 7.747 mW without it, and its cells took the
tile's floorplan utilization from 57.8% to 61.0% (run zero_operand). The
flat report of the build with it had read a net cost of 0.218 mW, the
product registers and multipliers saving 2.977 mW and the zero mask and its
repair costing 2.857 mW in the column adders (run power_report_1_5,
section 2).

**Rank 5.** The result read path and the weight loader draw 0.525 mW less,
and their six gates take 0.041 mW in the top clock tree. The output gate
was enabled in every cycle and the second skid gate in none (section 5),
so the result path's saving lies in its two skid stages.

**Rank 6.** The top clock tree fell by 0.458 mW with 143 more cells. It
also holds the ten SRAM gates, which replace the SRAM clock buffers of
release 1.4, the six load-enable gates and the buffer that lifts port
registers a tree level (run port_lift), so rank 6 cannot be separated from
ranks 1 and 5. Its saving alone was not measured, and why the tree holds
143 more cells than release 1.4's was not traced.

**Rank 7.** The top's hold cells rose from 2,059 cells and 0.577 mW in
release 1.4 to 2,430 cells, but fell to 0.423 mW. The hold cells in the
buffer chains that drive the SRAM data, address and control pins fell from
552 cells and 0.251 mW to 417 cells and 0.146 mW, traced back from those
pins through buffers and hold cells in the flat run's tables (run
power_report_1_5, section 5). Rank 7 rests on rank 1, since the gates move
the SRAM clocks whose hold was repaired anew, and the count follows the
placement: the build with rank 4 kept 74 such cells.

**Kit's hold cells in the tile.** The tile's hold repair takes the kit's
hold cells since commit 7c5389f (run power_goal, section 2). The tile's
hold cells fell from 2.457 to 0.441 mW for eight tiles, 1.478 mW of it in
the padding of rank 3 and 0.538 mW in the others. No estimate was made for
this change.

5 Hold cells and activity
=========================

The hold cells of the flat run are listed in the following table against
release 1.4. Tiles 1 to 7 are given as a range.

=====================  ===========  ==========  ===========  ==========
Block                  Cells, 1.4   mW, 1.4     Cells, 1.5   mW, 1.5
=====================  ===========  ==========  ===========  ==========
u_tile0, all           1,273        0.042       495          0.013
u_tile0, padding       733          0.000       285          0.000
Tiles 1 to 7, all      1,273        0.341 to    495          0.060 to
                                    0.348                    0.062
Tiles 1 to 7, padding  733          0.255 to    285          0.047 to
                                    0.261                    0.048
Top                    2,059        0.577       2,430        0.423
Core                   12,243       3.034       6,390        0.863
=====================  ===========  ==========  ===========  ==========

The SAIF covers the same bench run as release 1.4's, one job of 64 rows
and 16 passes, and the codes taken at the ports are the same (activations
11.5% and weights 11.1% zero values). The toggle rates of the tile
registers are listed in the following table as the mean of the eight
tiles, in toggles per clk cycle and bit.

====================  =====  ===========  ===========
Group                 Bits   Release 1.4  Release 1.5
====================  =====  ===========  ===========
PE product            720    0.277        0.277
PE sum                1,152  0.327        0.327
Active weight         336    0.003        0.003
Shadow weight         192    0.080        0.080
Rest of the tile      368    0.263        0.263
====================  =====  ===========  ===========

The tile's registers are release 1.4's, and they toggle as in release 1.4.
The result read path's registers toggle at 0.0897 a cycle and bit, since
a clock gate that replaces a load enable passes the same data.

The new clock gates are listed in the following table with the share of
the 1,547 clk cycles in which the enable was high at the clk edge, and the
gated clock's rising edges against clk cycles.

==================================  =====  ==============  ==============
Clock gate                          Count  Enable high     Clock pulses
==================================  =====  ==============  ==============
Accumulator and activation SRAMs    8      66.2%           66.2%
Weight SRAMs                        2      24.8%           24.8%
Result output (``u_output_gate``)   1      100.0%          100.0%
Result skid 0 (``u_skid0_gate``)    1      12.4%           12.4%
Result skid 1 (``u_skid1_gate``)    1      0.0%            0.0%
Loader word (``u_word_gate``)       1      24.8%           24.8%
Loader held word (``u_held_gate``)  1      24.8%           24.8%
Loader shift (``u_shift_gate``)     1      16.5%           16.5%
==================================  =====  ==============  ==============

The SRAM gates' shares equal the chip enables' of release 1.4 (run
power_trials). The output gate's enable (``res_ready | ~res_valid``) was
high in every cycle of the run, and the result path's second skid register
was never written.

6 Open items
============

The following items stand open for the power of release 1.5.

- The savings of ranks 1, 5 and 6 share the top clock tree, ranks 1 and 7
  share the SRAM clocks, and rank 3 shares its figure with the kit's hold
  cells (section 4). The saving of rank 6 alone was not measured on a
  routed layout.
- The SRAM figures, rank 1's saving among them, rest on the kit's
  typical-only views and the allowance (section 1).
- The flat run's activity gives the top's cells 0.072 mW and the SRAMs
  0.030 mW less than sign-off's activity, as in release 1.4, and the cause
  was not traced. Nor were the drain's rise of 0.089 mW and the top tree's
  143 more cells.
