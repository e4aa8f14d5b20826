==============================
Garret-GEMM release 1.5 power
==============================

1 Measurement
=============

Release 1.5's core (``gemm_core_1200_low_power``) is eight copies of the
power-recovery tile ``gemm_tile_1200_low_power`` and a top with ten SRAMs,
each SRAM clocked through a gate on its chip enable. Sign-off reports
154.68 mW for it on test=workload at TT against the goal of 156.0 mW, with
each tile counted at its own run's 7.930 mW on ``u_tile2``'s activity. This
report analyses the layouts of commit c04299f flat, by the method of
release 1.4's report (Garret-GEMM release 1.4 power, section 1): the routed
core with its eight routed tiles, the TT extractions of both levels'
sign-off runs and the SAIF of test=workload on the routed netlists. Every
figure is from run power_report_1_5 (runs/power_report_1_5.rst) unless
another run is named, and is in mW at TT.

The inputs of the analysis are listed in the following table.

=================  ===========================================================
Input              Source
=================  ===========================================================
Top netlist        routed netlist of level ``gemm_core_1200_low_power``
Tile netlist       routed netlist of level ``gemm_tile_1200_low_power``, read
                   for ``u_tile0`` to ``u_tile7``
Parasitics         TT extraction of the core's sign-off run (SIGNOFF OPEN on
                   port skew) and of the tile's (SIGNOFF PASS) on each tile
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

The SAIF annotates all 531,209 pins of the analysis, and 1,784 of the
151,855 nets carry no parasitics. The analysis script, the group and unit
rules and the hold and activity tables are those of release 1.4. For
release 1.5 the report target selects the levels, their sign-off runs, the
limits of the power-recovery core (the same SRAM allowance of 54.0 mW), a
build folder of its own and release 1.4's tables as the comparison, and the
hold table accepts a tile without ``psum_in`` padding. The new cells fall
into release 1.4's units (run power_report, section 6): the product clock
gates into the tile clock tree, ``product_zero`` into the PE product
registers, the decoders' zero flags into the pair decoders, and the ten
SRAM gates and six load-enable gates into the top clock tree.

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
Clock network          15.667       13.116       -2.551      8.6%
Registers              42.394       40.010       -2.384      26.2%
Combinational          24.974       24.825       -0.149      16.2%
SRAMs, Liberty         34.472       20.932       -13.540     13.7%
SRAMs, allowance       54.000       54.000       0           35.3%
Total                  171.507      152.883      -18.624     100%
=====================  ===========  ===========  ==========  ==========

The top draws 91.144 mW with the allowance (106.103 mW in release 1.4) and
the eight tiles 61.739 mW (65.404 mW). The core's Liberty power of
98.883 mW splits into 69.730 mW internal, 27.745 mW switching and
1.408 mW leakage. Internal power fell by 17.876 mW, 13.597 mW of it in the
SRAMs.

The tile units of the eight tiles together are listed in the following
table, with the cells of one tile.

========================  ======  ==========  ======  ==========  ==========
Tile unit                 Cells,  1.4         Cells,  1.5         Change
                          1.4                 1.5
========================  ======  ==========  ======  ==========  ==========
PE product registers      721     10.087      727     8.172       -1.915
Sum registers             3,183   25.100      2,622   22.988      -2.112
Active-weight registers   945     0.365       909     0.364       -0.001
Shadow-weight registers   823     1.071       639     0.904       -0.167
Multipliers and shifters  4,499   7.735       4,442   6.673       -1.062
Column adders             3,558   8.101       4,989   10.958      +2.857
Pair decoders             194     1.169       264     1.507       +0.338
Tile clock tree           151     11.571      193     9.993       -1.578
Rest                      389     0.205       396     0.179       -0.026
All                       14,463  65.404      15,181  61.739      -3.665
========================  ======  ==========  ======  ==========  ==========

The sum registers lost 561 cells a tile, most of them ``psum_in`` padding
(section 5), and the column adders gained 1,431, the zero mask's 720 gates
and the upsizing that closed the product-to-sum path (run low_power_tile).

The top units are listed in the following table.

========================  ======  ==========  ======  ==========  ==========
Top unit                  Cells,  1.4         Cells,  1.5         Change
                          1.4                 1.5
========================  ======  ==========  ======  ==========  ==========
Drain accumulator         6,053   5.271       5,952   5.402       +0.131
Result read path          2,452   0.962       1,965   0.679       -0.283
Activation write path     1,372   0.874       1,231   0.855       -0.019
Weight loader             1,726   0.767       1,469   0.513       -0.254
Skew feeder               3,813   5.208       3,895   5.182       -0.026
Sequencer                 530     0.140       523     0.140       0
Control                   824     0.163       833     0.162       -0.001
Top clock tree            298     4.095       334     3.122       -0.973
Activation SRAMs          22      6.886       24      4.700       -2.186
Weight SRAMs              20      6.723       20      1.868       -4.855
Accumulator SRAMs         16      20.872      13      14.372      -6.500
Rest                      1,253   0.142       1,261   0.147       +0.005
All                       18,379  52.103      17,520  37.144      -14.959
========================  ======  ==========  ======  ==========  ==========

The SRAM rows exclude the 54.0 mW allowance. The drain's rise of 0.131 mW
was not traced.

3 Comparison with sign-off
==========================

Sign-off's 154.679 mW is the top's cells (16.274 mW), the SRAMs' Liberty
power (20.962 mW), the allowance (54.0 mW) and eight times the tile's own
run on ``u_tile2``'s activity (7.930 mW, 63.443 mW). As in release 1.4 the
flat run was repeated with sign-off's activity scripts (the reference),
and the terms are compared in the following table.

====================  ==========  ==========  ==========  ==========  ==========
Term                  Flat        Reference   Sign-off    Activity    Analysis
====================  ==========  ==========  ==========  ==========  ==========
Top cells             16.212      16.282      16.274      -0.070      +0.008
SRAMs, Liberty        20.932      20.962      20.962      -0.030      0
SRAMs, allowance      54.000      54.000      54.000      0           0
Tiles                 61.739      62.479      63.443      -0.740      -0.964
Core                  152.883     153.723     154.679     -0.840      -0.956
====================  ==========  ==========  ==========  ==========  ==========

Activity is the flat figure less the reference, analysis the reference
less sign-off. Sign-off's figure now covers the flat one by 1.796 mW,
where in release 1.4 it lay 3.841 mW below it. Of the margin, 0.512 mW
comes from ``u_tile0``, which sign-off counts at ``u_tile2``'s activity,
and 0.964 mW from the tile's own run, which reads each tile 0.121 mW above
the same tile in the core (u_tile7 0.111 mW).

The tile's sign-off takes its activity from ``u_tile2``, and the reference
runs that script on every tile. Each tile is compared with the tile's own run in the following table.

==========  ========  =========  ========  ========  ========  ========  ========
Tile        Flat      Reference  Own run   Activity  Inputs    Outputs   Inside
==========  ========  =========  ========  ========  ========  ========  ========
u_tile0     7.299     7.811      7.930     -0.512    +0.002    -0.117    -0.004
u_tile1     7.788     7.808      7.930     -0.020    -0.001    -0.117    -0.004
u_tile2     7.794     7.809      7.930     -0.015    -0.001    -0.117    -0.004
u_tile3     7.779     7.808      7.930     -0.029    -0.001    -0.117    -0.004
u_tile4     7.763     7.808      7.930     -0.045    -0.001    -0.117    -0.004
u_tile5     7.779     7.808      7.930     -0.028    -0.001    -0.117    -0.004
u_tile6     7.769     7.808      7.930     -0.039    -0.001    -0.117    -0.004
u_tile7     7.768     7.819      7.930     -0.051    -0.001    -0.108    -0.002
==========  ========  =========  ========  ========  ========  ========  ========

Inputs, outputs and inside split the reference less the own run. As in
release 1.4, nearly all of it lies in the output port buffers, which the
own run loads with the constraints' 5 fF.

``u_tile2`` is still the most active tile with a live ``psum_in``, at
7.794 mW, ahead of ``u_tile1`` (7.788 mW) and tiles 3 to 7 (7.763 to
7.779 mW). Sign-off's activity source therefore still follows the most
active tile, and the own run lies 0.136 mW above its flat figure.
``u_tile0`` draws 7.299 mW, 0.495 mW below ``u_tile2``.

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
1      SRAM clock gates                  13.6         13.540       SRAMs, Liberty (13.43 with the
                                                                   gates' own 0.108)
2      Smaller leaves and clusters of    2.2 to 2.6   1.578        tile clock tree, with rank 4's
       48 in the tile tree                                         gates; about 1.65 alone on
                                                                   placement estimates
3      Abutment hold credit on           up to 1.8    1.490        ``psum_in`` padding, with the
       ``psum_in``                                                 kit's hold cells
4      Zero-operand gating               1.5 to 2     -0.218       product registers, multipliers,
                                         net                       decoders and column adders
5      Load-enable clock gates           about 0.75   0.537        result read path and weight
                                                                   loader (0.505 with the gates)
6      Smaller leaves in the top tree    about 0.7    0.973        top clock tree, with the 16 new
                                                                   gates of ranks 1 and 5
7      Fewer hold cells at the SRAM      up to 0.35   0.214        hold cells at the SRAM inputs
       inputs                                                      (0.259 for all the top's)
none   Kit's hold cells in the tile      none         0.492        tile hold cells beyond the
                                                                   padding
=====  ================================  ===========  ===========  ================================

The saving of every unit together is 18.624 mW. The following paragraphs
give each rank's basis and where it cannot be separated from another.

**Rank 1.** The SRAMs' Liberty power fell by 13.540 mW, the activation
SRAMs by 2.186 mW, the weight SRAMs by 4.855 mW and the accumulator SRAMs
by 6.500 mW. Each SRAM's internal power now scales with its gate's enable
share (section 5), 12.826 against 19.382 mW for the accumulator SRAMs
(66.2%) and 1.604 against 6.460 mW for the weight SRAMs (24.8%), as the
views' model gives. The ten gates draw 0.108 mW of their own in the top
clock tree. Sign-off's first core layout read 13.68 mW for the same term
(run low_power_core). The figure is an estimate of the views' model
(section 1).

**Rank 2.** The tile clock tree fell by 1.578 mW with 42 more cells a tile.
The tree holds the four product gates of rank 4 (0.268 mW for the 32 of
the core) and the buffers behind them, which take fewer edges when a gate
closes, so ranks 2 and 4 cannot be separated in this figure. The tree
trial on the rank 4 RTL gave 0.21 mW a tile for rank 2 alone, on
placement estimates and release 1.3's tile activity (run low_power_tile),
about 1.65 mW for eight tiles.

**Rank 3.** The ``psum_in`` padding fell from 733 cells and 0.255 to
0.261 mW a tile in tiles 1 to 7 to 270 cells and 0.045 to 0.046 mW, from
1.810 to 0.320 mW for the core. With the credit the flow also repairs
hold at ``psum_out`` and ``wgt_out`` (run abutment_budget), and in this
layout 361 of the 388 output port buffers of a tile are the kit's hold
cells (run power_goal, section 2). The output port buffers of the eight
tiles draw 0.561 mW against 0.924 mW in release 1.4, so those pads add no
power. The tile's hold cells are the kit's HB cells in release 1.5 (501
of 509) and BUFx2 and BUFx4 in release 1.4, so the credit's share of the
1.490 mW cannot be separated from the kit's hold cells.

**Rank 4.** The units that the zero-operand gating touches are listed in
the following table against release 1.4, with the change that the first
layout of release 1.5 gave (run power_goal) in the last column.

============================  ===========  ===========  ===========  ============
Unit                          Release 1.4  Release 1.5  Change       First layout
============================  ===========  ===========  ===========  ============
PE product registers          10.087       8.172        -1.915       -1.913
Multipliers and shifters      7.735        6.673        -1.062       -1.062
Pair decoders                 1.169        1.507        +0.338       +0.422
Column adders                 8.101        10.958       +2.857       +2.865
Net                           27.092       27.310       +0.218       +0.312
============================  ===========  ===========  ===========  ============

The gating saves 2.977 mW in the product registers and multipliers, and
the zero mask and its repair cost 2.857 mW in the column adders, so rank 4
costs 0.218 mW net against an estimated saving of 1.5 to 2 mW. Its share of
the tile clock tree is not separable from rank 2's.

**Rank 5.** The result read path and the weight loader draw 0.537 mW less,
and their six gates take 0.032 mW in the top clock tree. The output gate
was enabled in every cycle and the second skid gate in none (section 5),
so the result path's saving lies in its two skid stages.

**Rank 6.** The top clock tree fell by 0.973 mW with 36 more cells. It
also holds the ten SRAM gates, which replace the SRAM clock buffers of
release 1.4, and the six load-enable gates, so rank 6 cannot be separated
from ranks 1 and 5. Its saving alone was not measured (run
low_power_core).

**Rank 7.** The top's hold cells fell from 2,059 cells and 0.577 mW to
1,993 cells and 0.318 mW. The hold cells in the buffer chains that drive
the SRAM data, address and control pins fell from 552 cells and 0.251 mW to
74 cells and 0.037 mW, traced back from those pins in the flat run's
tables. Rank 7 rests on rank 1, since the gates move the SRAM clocks whose
hold was repaired anew, and the count follows the placement (run
low_power_core).

**Kit's hold cells in the tile.** The tile's hold repair takes the kit's
hold cells since commit 7c5389f (run power_goal, section 2). The tile's
hold cells fell from 2.457 to 0.475 mW for eight tiles, 1.490 mW of it in
the padding of rank 3 and 0.492 mW in the others. Between the two layouts
of release 1.5 the flat hold cells fell from 3.33 to 0.79 mW, the tile's own
run from 8.276 to 7.930 mW and sign-off's core figure from 157.62 to
154.68 mW (run power_goal). No estimate was made for this change.

5 Hold cells and activity
=========================

The hold cells of the flat run are listed in the following table against
release 1.4. Tiles 1 to 7 are given as a range.

=====================  ===========  ==========  ===========  ==========
Block                  Cells, 1.4   mW, 1.4     Cells, 1.5   mW, 1.5
=====================  ===========  ==========  ===========  ==========
u_tile0, all           1,273        0.042       509          0.016
u_tile0, padding       733          0.000       270          0.000
Tiles 1 to 7, all      1,273        0.341 to    509          0.065 to
                                    0.348                    0.067
Tiles 1 to 7, padding  733          0.255 to    270          0.045 to
                                    0.261                    0.046
Top                    2,059        0.577       1,993        0.318
Core                   12,243       3.034       6,065        0.794
=====================  ===========  ==========  ===========  ==========

The SAIF covers the same bench run as release 1.4's, one job of 64 rows
and 16 passes, and the codes taken at the ports are the same (activations
11.5% and weights 11.1% zero values). The toggle rates of the tile
registers are listed in the following table as the mean of the eight
tiles, in toggles per clk cycle and bit.

====================  =====  ===========  ===========
Group                 Bits   Release 1.4  Release 1.5
====================  =====  ===========  ===========
PE product            720    0.277        0.248
PE sum                1,152  0.327        0.327
Active weight         336    0.003        0.003
Shadow weight         192    0.080        0.080
Rest of the tile      378    0.263        0.257
====================  =====  ===========  ===========

The rest of the tile holds ten more flops than in release 1.4
(``product_zero`` and the decoders' zero flags). The top's groups toggle
as in release 1.4 to within 0.0002 (result read path 0.0897), since a
clock gate that replaces a load enable passes the same data.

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
Tile product rows                   32     59.7 to 81.5%   59.7 to 64.3%
==================================  =====  ==============  ==============

The product gates sit behind the tile's pipeline gate, which passes 76.4%
of the edges, so their pulses stand below their enable shares. They pass
78 to 84% of the pipeline's edges to the product registers. The SRAM gates'
shares equal the chip enables' of release 1.4 (run power_trials). The
output gate's enable (``res_ready | ~res_valid``) was high in every cycle
of the run, and the result path's second skid register was never
written.

6 Open items
============

The following items stand open for the power of release 1.5.

- Rank 4 costs 0.218 mW net on this layout (0.31 mW on the first), so the
  zero-operand gating fails the plan's rule of keeping a measure only for
  a measured saving, though it keeps its slack. It is still in the build,
  and a layout without it was not run.
- The core's port skew at SS reads 48.3 ps against 41.65 ps on eight
  registers of the result path, and the core stands SIGNOFF OPEN on it
  (run power_goal, section 3).
- The core's flat hold check, on which the abutment credit of rank 3
  rests, has not run on release 1.5.
- The savings of ranks 2 and 6 alone were not measured on a routed
  layout. Four sets of measures share their figures (section 4): ranks 2
  and 4, ranks 1, 5 and 6, ranks 1 and 7, and rank 3 with the kit's hold
  cells.
- The SRAM figures, rank 1's saving among them, rest on the kit's
  typical-only views and the allowance (section 1).
- The flat run's activity gives the top's cells 0.070 mW and the SRAMs
  0.030 mW less than sign-off's activity, as in release 1.4, and the cause
  was not traced. Nor was the drain's rise of 0.131 mW.
