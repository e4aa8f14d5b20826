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
28.516 mW switching and 1.385 mW leakage, by group as listed in the
following table (top and tiles together, each part rounded from the sum of
the generated table's blocks).

=====================  ==========  ==========  ==========  ==========
Group                  Internal    Switching   Leakage     Total
=====================  ==========  ==========  ==========  ==========
Clock network          6.936       8.724       0.007       15.667
Registers              36.719      5.659       0.016       42.394
Combinational          11.650      13.251      0.073       24.974
SRAMs, Liberty         32.301      0.882       1.289       34.472
=====================  ==========  ==========  ==========  ==========

The SRAMs' internal power (32.301 mW) is 3.23 mW for each of the ten SRAMs
whatever their accesses, which points to the clock pin's energy in the
kit's views. The SRAM clocks are not gated. The allowance is the limits'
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
whole run of test=workload (1,547 clk cycles, one job of 64 rows and 16
passes). Its duration of 1289.151 ns equals sign-off's workload_ns. The
tables below come from run power_activity (runs/power_activity.rst), and
the generated tables in doc/power list every tile and clock gate.

The toggle rates of the main register groups are listed in the following
table, as toggles per clk cycle and bit, with the tile groups as the mean
of the eight tiles.

=====================  =====  =================  =============
Group                  Bits   Toggles/cycle/bit  Bits toggling
=====================  =====  =================  =============
PE product (tile)      720    0.277              100.0%
PE sum (tile)          1,152  0.327              100.0%
Active weight (tile)   336    0.003              69.9%
Shadow weight (tile)   192    0.080              100.0%
Rest of the tile       368    0.263              85.3%
Drain accumulator      1,108  0.312              99.3%
Skew feeder            2,803  0.297              100.0%
Activation write path  169    0.267              90.5%
Weight loader          352    0.094              93.8%
Result read path       416    0.090              67.3%
Sequencer              82     0.051              64.6%
Control                183    0.008              41.0%
=====================  =====  =================  =============

The rest of ``u_tile0`` toggles at 0.037, against 0.29 in the other tiles,
because its 288 ``north_sum`` flops never change.

Every clock gate of the core is listed in the following table with the
share of workload cycles for which its enable was high at the clk edge.
The eight tiles gave the same counts. The SRAM clocks and the top's other
registers are not gated.

===================================  ======  ==========
Clock gate                           Count   Enabled
===================================  ======  ==========
Skew feeder (``u_feeder``)           1       77.3%
Tile pipeline (``u_pipe_gate``)      8       76.4%
Tile shadow weights                  8       16.5%
Tile swap, one for each PE row set   32      1.0%
===================================  ======  ==========

The SRAMs' chip enables were high for 66.2% of the cycles on the
accumulator and activation SRAMs and 24.8% on the two weight SRAMs (run
power_trials, from sign-off's activity of the top).

The power depends on the data that the bench drives. Its workload job
draws an outlier pair for 10% of the bytes and a normal code for every
other nibble. The codes that the ports took during the run are listed in
the following table against the code set of the Garret-GEMM core
specification, section 2: a victim is the nibble 1000, an outlier the
other nibble of its byte, and a zero code the nibble 0000 beside a partner
other than 1000. Zero values count zero codes and victims.

===========  =========  ========  =========  ======  =======  ==========
Port         Transfers  Elements  Zero code  Victim  Outlier  Zero value
===========  =========  ========  =========  ======  =======  ==========
act_data     1,024      32,768    6.2%       5.2%    4.6%     11.5%
wgt_data     384        6,144     6.2%       4.9%    4.3%     11.1%
===========  =========  ========  =========  ======  =======  ==========

A PE's product is zero whenever either operand is, about one cycle in five
on these shares. A workload with more zeros or outliers would move the
tile figures, and the SRAM figures would not change.

6 Recovery candidates
=====================

The candidates for a power recovery at the same clock, outline, pins and
function are listed in the following table, ranked by their saving at TT
on the core's total. The figures come from run power_trials
(runs/power_trials.rst), which analysed the signed-off tile and core on
sign-off's activity and ran a tree-stage trial of the tape-out tile, and
from this report's flat run for the hold cells (generated table of hold
cells, ``make power-hold``). No trial was routed or signed off, and
nothing released changed.

=====  ==============================  ===========  ======  ===========================================
Rank   Measure                         Saving, mW   RTL     Cause in this report
=====  ==============================  ===========  ======  ===========================================
1      Clock gate on each SRAM clock,  13.6         yes     SRAM internal power 32.3 mW, 3.23 mW each
       enabled by the chip enable                           whatever the accesses (section 2), enables
                                                            high 66.2% and 24.8% (section 5)
2      Smaller leaf buffers or         2.2 to 2.6   no      tile clock tree 11.57 mW (section 3), with
       clusters of 48 in the tile's                         25.8 ps slew at the registers against an
       tree                                                 aim of 37.5 ps
3      Tighter hold budget on the      up to 1.8    no      733 hold cells a tile between psum_in and
       tile's psum_in                                       north_sum draw 0.26 mW in each of tiles 1
                                                            to 7
4      Zero-operand gating in the PEs  1.5 to 2     yes     product registers 10.09 mW, multipliers
                                       net                  7.74 mW (section 3), a product zero in
                                                            about 0.2 of the cycles (section 5)
5      Load-enable clock gates in the  up to 1.2    yes     result read path and weight loader clocked
       top's slower units                                   every cycle, toggling at 0.09 (section 5)
6      Smaller leaf buffers in the     about 0.7    no      top clock tree 4.10 mW, 260 BUFx12f
       top's tree                                           (section 3)
7      Fewer hold cells at the SRAM    up to 0.35   no      HB cells before the SRAM inputs (generated
       inputs                                               table of hold cells)
8      Slower cells on paths with      under 0.15   no      leakage 1.39 mW, almost all in the SRAMs,
       more than 100 ps of slack                            and the swapped cells switch little
=====  ==============================  ===========  ======  ===========================================

The cost of each measure is listed in the following table. Slack is that
of the trial or what-if at SS for setup and FF for hold, against the
released 36.7 ps (tile) and 71.5 ps (core) of setup.

=====  ======================================  ================================  ======================================
Rank   Slack                                   Cells and area                    Verification
=====  ======================================  ================================  ======================================
1      chip enable path onto the gate's        10 clock gates; SRAM input hold   RTL change in the SRAM wrappers,
       enable; SRAM clock later, input hold    cells placed again                bench, equivalence, core rebuild
       repaired again
2      10 to 13 ps less setup at the tree      +12 buffers and -9.9 um2, or -50  tile rebuild, tile views, the core's
       stage, 3.5 to 3.8 ps more hold          buffers and +62 hold cells        tile latency and flat checks
3      psum_in hold held by the new minimum    up to 733 cells and 66 um2 fewer  tile rebuild, the core's flat hold
       delay instead of the tile's own cells   a tile                            check on the real neighbour
4      gate enables and the zero flag in the   48 clock gates and flags, about   RTL change in the PE and pair
       PE's cycle                              0.15 to 0.2 mW of their own a     decoder, bench, equivalence, tile
                                               tile (estimated)                  and core rebuild
5      gate enables in the units' cycle        up to 4 clock gates               RTL change in four top units, bench,
                                                                                 equivalence, core rebuild
6      not measured                            not measured                      top rebuild and its checks
7      SRAM paths with a later clock           up to 588 HB cells, 36 um2        top rebuild, SRAM timing
8      12 to 141 ps less setup                 none, cells swapped               all timing again
=====  ======================================  ================================  ======================================

The savings do not add exactly, since rank 1 moves the SRAM clocks, which
rank 7 assumes, and ranks 2 and 6 cut the buffers that ranks 1 and 4
would gate. The SRAM allowance of 54.0 mW is set per instance by the limits and
no measure moves it. A gate on ``north_sum`` of ``u_tile0``, whose
``psum_in`` is tied to zero, would cut sign-off's figure by 2.58 mW but the
real power by 0.32 mW, and would need a port that the same pins rule out.

Three measures need an RTL change. The SRAM clock gates (rank 1) rest on
section 2's finding that the SRAMs' internal power does not follow their
accesses, and on their enables of section 5. Zero-operand gating (rank 4)
rests on the product registers' and multipliers' share of the tile power
(section 3) and on the zero shares of section 5, which the workload sets.
The load enables of rank 5 rest on the low toggle rates of those units
(section 5), and their real enable share is not known, since the activity
gives each bit alone. The other measures are settings and constraints of
the layout.
