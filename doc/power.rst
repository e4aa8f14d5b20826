================================
Garret-GEMM release 1.4 power
================================

1 Measurement
=============

Release 1.4's core is eight copies of the hardened tile ``gemm_tile`` and a
top with ten SRAMs. Sign-off reports 167.7 mW for it on test=workload at
TT, with each tile counted at its own run's figure and each SRAM at its
Liberty power plus a fixed allowance. This report analyses the core flat,
with every tile as its routed netlist, so that the power can be split by
group and by unit and each tile can be seen on its own activity. All
figures are from run power_report (runs/power_report.rst) and are in mW.

The inputs of the analysis are listed in the following table.

=================  ===========================================================
Input              Source
=================  ===========================================================
Top netlist        routed netlist of level ``gemm_core_1200_metal``
Tile netlist       routed netlist of level ``gemm_tile_1200_spare``, read for
                   ``u_tile0`` to ``u_tile7``
Parasitics         sign-off's TT extraction of the top, and the tile's own TT
                   extraction on each tile (``read_spef -path``)
Liberty            ASAP7 TT views of RVT, LVT and SLVT cells, the kit's SRAM
                   views named by the level's settings
Constraints        core constraints in func mode at the 1200 MHz grade, clocks
                   propagated (clk 833 ps, hclk 2.0 ns)
Activity           SAIF of test=workload on the routed core with its eight
                   routed tiles, scope ``gemm_core_tb/dut``
Window             0 to 1289.151 ns, the whole run, as sign-off's power check
Corner             TT, 0.7 V, 25 C
=================  ===========================================================

The analysis is OpenSTA's instance power (internal, switching and leakage)
with 4 threads. Glitches are not counted. The SAIF annotates every one of
the 507,501 pins of the analysis.
The script fails where fewer than 95% of the pins of the core, or of the
top or of any tile, are annotated, and where any input is missing.

The kit's SRAM views time ``rd_out`` from ``clk`` as a clock-to-output arc.
The activity propagation does not cross such an arc in a cell without
flip-flops, so the read data would keep no activity. The script therefore
reads copies of the two SRAM views in which ``rd_out`` is timed
combinationally from ``ce_in``. Its slew depends on the load alone, so
only the read delay changes, and no delay is reported here. Sign-off's
power check reads a similar copy with the arc combinational from ``clk``.

2 Power by group
================

Every instance falls into exactly one group. SRAMs are the instances of the
two SRAM cells. Registers are the timer's registers (``all_registers``)
with their clock pins. The clock network is traced on the netlist from the
two clock ports through every cell that a clock net reaches, buffers,
inverters and clock gates, up to the register and SRAM clock pins where it
ends. The trace crosses into the tile at its ``clk`` port. It found 298
cells at the top and 151 in each tile, the same cells on which the timer
propagates a clock in an analysis with the kit's SRAM views. Switching
power belongs to the driving cell, so the clock group holds the clock
wires and the register clock pins' load. All other cells are
combinational.

The power of each group is listed in the following table. The generated
table Power by group gives every tile on its own.

=====================  ==========  ==========  ==========  ==========
Group                  Top         Tiles       Core        Share
=====================  ==========  ==========  ==========  ==========
Clock network          4.095       11.571      15.667      9.1%
Registers              9.176       33.218      42.394      24.7%
Combinational          4.360       20.615      24.974      14.6%
SRAMs, Liberty         34.472                  34.472      20.1%
SRAMs, allowance       54.000                  54.000      31.5%
Total                  106.103     65.404      171.507     100%
=====================  ==========  ==========  ==========  ==========

The core's Liberty power of 117.507 mW splits into 87.606 mW internal,
28.516 mW switching and 1.385 mW leakage. The SRAMs' internal power
(32.301 mW) is 3.23 mW for each of the ten SRAMs whatever their accesses,
which points to the clock pin's energy in the kit's views. The SRAM clocks
are not gated. The allowance is the limits'
6.0 mW for each of the eight 256x128 SRAMs and 3.0 mW for each of the two
256x64 SRAMs (Garret-GEMM core specification, section 9), which sign-off
adds on top of the Liberty power.

3 Power by unit
===============

Each instance is matched to one unit, and the unit table's total equals the
group table's. The rules are applied in the following order.

1. Clock network cells (section 2) form the tile clock tree and the top
   clock tree.
2. Cells with a hierarchical name go to their RTL unit: ``u_drain``,
   ``u_result``, ``u_act_write``, ``u_weight_loader``, ``u_feeder``,
   ``u_sequencer`` and ``u_control`` at the top, and ``g_pair[*].u_decoder``
   in the tile. The SRAM rows hold the SRAM macros with their wrappers'
   cells (``u_act_buf*``, ``u_wgt_buf*``, ``u_acc_*``). Spare cells are
   rest.
3. The tile's registers go by their RTL names: ``product``, ``sum`` (and
   the north input register ``north_sum``), ``weight_mantissa`` and
   ``weight_shift`` (active weight) and ``shadow``.
4. Every other combinational cell, the PE's own logic included, goes to
   the unit of the register D pins that it reaches through logic. In the
   tile, logic in front of the product registers counts as multipliers and
   shifters, logic in front of the PE sum registers as column adders, and
   the weight decode in front of the active-weight registers with those
   registers.
5. A cell that reaches no D pin, or the D pins of several units, goes to
   the unit of the registers and SRAMs that feed it, if that is one unit.
   The drain's buffers into the accumulator SRAMs and the tile's output
   port buffers are matched this way. What is left is rest.

The tiles share one netlist, so the units are found on ``u_tile0`` and
applied to every tile by name. The tile units of the eight tiles together
are listed in the following table.

========================  =========  ==========  ==========  ==========  ==========
Tile unit                 Cells      Internal    Switching   Leakage     Total
========================  =========  ==========  ==========  ==========  ==========
PE product registers      721        8.667       1.418       0.002       10.087
Sum registers             3,183      20.862      4.230       0.008       25.100
Active-weight registers   945        0.233       0.131       0.001       0.365
Shadow-weight registers   823        0.809       0.260       0.001       1.071
Multipliers and shifters  4,499      3.683       4.038       0.014       7.735
Column adders             3,558      3.851       4.204       0.046       8.101
Pair decoders             194        0.913       0.252       0.004       1.169
Tile clock tree           151        5.205       6.357       0.009       11.571
Rest                      389        0.192       0.012       0.002       0.205
All                       14,463     44.415      20.901      0.087       65.404
========================  =========  ==========  ==========  ==========  ==========

Cells are those of one tile. The sum registers hold 1,440 flops and 1,743
cells in front of ``north_sum`` and behind the last row, 876 of them hold
buffers. The sum registers take 38% of the tiles' power, most of it in
tiles 1 to 7, whose partial sums carry the results of the tiles above
them (section 4).

The top units are listed in the following table.

========================  =========  ==========  ==========  ==========  ==========
Top unit                  Cells      Internal    Switching   Leakage     Total
========================  =========  ==========  ==========  ==========  ==========
Drain accumulator         6,053      2.657       2.610       0.004       5.271
Result read path          2,452      0.678       0.283       0.001       0.962
Activation write path     1,372      0.417       0.457       0.000       0.874
Weight loader             1,726      0.588       0.179       0.000       0.767
Skew feeder               3,813      4.470       0.737       0.001       5.208
Sequencer                 530        0.129       0.011       0.000       0.140
Control                   824        0.152       0.010       0.001       0.163
Top clock tree            298        1.729       2.366       0.000       4.095
Activation SRAMs          22         6.461       0.167       0.258       6.886
Weight SRAMs              20         6.460       0.005       0.258       6.723
Accumulator SRAMs         16         19.382      0.716       0.773       20.872
Rest                      1,253      0.068       0.073       0.001       0.142
All                       18,379     43.191      7.615       1.297       52.103
========================  =========  ==========  ==========  ==========  ==========

The SRAM rows exclude the 54.0 mW allowance. The skew feeder's 2,803
flops take 4.874 mW of its 5.208 mW, 4.385 mW of it internal. Of the top's cells
without a hierarchical name, 3,303 were matched by the D pins they reach,
3,131 by the registers that feed them, and 868 (0.142 mW with the spares)
are rest.

4 Comparison with sign-off
==========================

Sign-off's 167.666 mW is the top's cells (17.764 mW), the SRAMs' Liberty
power (34.615 mW), the allowance (54.0 mW) and eight times the tile's own
run (7.661 mW). To separate the activity from the analysis, the flat run
was repeated with sign-off's own activity scripts, the top's on the top and
the tile's on every tile (the reference). The terms are compared in the
following table.

====================  ==========  ==========  ==========  ==========  ==========
Term                  Flat        Reference   Sign-off    Activity    Analysis
====================  ==========  ==========  ==========  ==========  ==========
Top cells             17.631      17.772      17.764      -0.141      +0.008
SRAMs, Liberty        34.472      34.617      34.615      -0.145      +0.002
SRAMs, allowance      54.000      54.000      54.000      0           0
Tiles                 65.404      60.432      61.287      +4.972      -0.855
Core                  171.507     166.821     167.666     +4.686      -0.845
====================  ==========  ==========  ==========  ==========  ==========

Activity is the flat figure less the reference, analysis the reference
less sign-off. The analysis term of the top's cells and SRAMs is within
0.01 mW: the flat analysis with clocks and propagated clock trees gives
sign-off's figures, and the 0.008 mW lies in the 288 tie cells on
``u_tile0``'s ``psum_in``. The SAIF gives the SRAMs 0.145 mW less
switching on their read data and the top's registers 0.14 mW less, mostly
in the accumulator SRAMs, the result read path and the feeder. Its
activity and that of sign-off's run were both taken from test=workload,
and the cause of the difference was not traced.

Each tile is compared with the tile's own run in the following table.
Boundary is the reference less the own run, and is split into the tile's
input port buffers, its output port buffers and the cells inside.

==========  ========  =========  ========  ========  ========  ========  ========
Tile        Flat      Reference  Own run   Activity  Inputs    Outputs   Inside
==========  ========  =========  ========  ========  ========  ========  ========
u_tile0     7.528     7.541      7.661     -0.013    0.000     -0.120    0.000
u_tile1     8.244     7.540      7.661     +0.703    0.000     -0.121    0.000
u_tile2     8.273     7.540      7.661     +0.733    0.000     -0.121    0.000
u_tile3     8.249     7.540      7.661     +0.709    0.000     -0.121    0.000
u_tile4     8.253     7.540      7.661     +0.713    0.000     -0.120    0.000
u_tile5     8.267     7.540      7.661     +0.727    0.000     -0.121    0.000
u_tile6     8.236     7.541      7.661     +0.696    0.000     -0.120    0.000
u_tile7     8.353     7.649      7.661     +0.704    0.000     -0.012    0.000
==========  ========  =========  ========  ========  ========  ========  ========

With u_tile0's activity every tile lands 0.120 mW below its own run, all of
it in the output port buffers. The own run loads each output with the
tile constraints' 5 fF, while flat, the outputs of tiles 0 to 6 drive the
short nets to the next tile's input buffers. u_tile7 drives the drain's
longer nets and comes within 0.012 mW. The input buffers and the cells
inside agree to 0.001 mW, as they see the same parasitics (the tile's own
extraction) and the same activity.

On its own activity, u_tile0 lies 0.013 mW below the reference, but tiles
1 to 7 lie 0.70 to 0.73 mW above it. u_tile0's ``psum_in`` is tied to zero,
so its north input register never changes and its partial sums are small.
The other tiles take the running sums of the tiles above them: of their
4.985 mW, 4.600 mW is in the sum registers and 0.566 mW in the column
adders, less 0.18 mW in the product registers and multipliers. The tile's
own run, whose activity came from u_tile0, therefore understates tiles 1
to 7, and sign-off's core figure is 3.8 mW below the flat one (2.3% of
sign-off's figure).

5 Activity
==========

The SAIF was written by the simulator on the routed core and tiles for the
whole run of test=workload (1547 clk cycles, one job). Its window and
duration (1289.151 ns) equal sign-off's power check.

.. Place for the workload activity tables: registers, clock gates and
   workload codes, cited by title.

6 Recovery candidates
=====================

Candidates for power recovery will be listed here from the tables above.
