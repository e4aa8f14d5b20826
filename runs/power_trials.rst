Power recovery trials and estimates
===================================

Release 1.4 draws 167.7 mW at TT on test=workload (sign-off run of
gemm_core_1200_metal). Of that, 17.76 mW is the top's standard cells,
34.61 mW the SRAMs' Liberty power, 54.0 mW the fixed SRAM allowance of the
limits and 61.29 mW the eight tiles at 7.661 mW each, the figure of the
tile's own sign-off run. Run power_trials estimated the candidates of a
power recovery build at the same clock (833 ps), outline, pins and
function. Nothing released was changed: the trials ran in their own build
folder (build/gemm_tile_1200_power_trial), and the what-ifs swapped cells
on the loaded design only.

Two targets made every figure below, both with THREADS=4:

=========================  =====================================================  ===========
Target                     What it runs                                           Wall time
=========================  =====================================================  ===========
``make power-trial-tree``  tree stage of the tape-out tile with three settings,   49 s
                           measure of each and of the released tree stage
``make power-whatif``      what-ifs on the signed-off tile and core in sta        8 min 50 s
=========================  =====================================================  ===========

The tables they write are doc/power/candidates_tree.txt,
candidates_tile.txt and candidates_core.txt. The what-ifs read each
level's sign-off run: its netlist, its SPEF at SS, TT and FF, its port file
and its activity of the workload. On the tile the what-if reproduces
sign-off's figures exactly (7.6609 mW: clock 1.4464, sequential 3.9343,
combinational 2.2803). On the core it reads the top's clock 4.0953 mW and
sequential 9.2826 mW, as sign-off does, but combinational 4.0803 mW
against 4.36 mW and the SRAMs 33.59 mW against 34.61 mW. That gap of about
1.3 mW lies in the kit's SRAM views, which the what-if reads where sign-off
reads copies with a combinational read arc, and not in the SPEF's
hierarchy divider (section 8). The core's savings below are differences
within the one run and are not affected much.

1 Clock tree of the tile
------------------------

The level gemm_tile_1200_power_trial copies the tape-out tile's stitched
database (4_1_chains, keyed by its DEF) and runs the tree stage on it with
the settings of one variant (POWER_TREE). scripts/power_tree.tcl then
measures the stage's database at TT on placement estimates. Pins off the
clock network take sign-off's activity, the clock gates' enables among
them, and the clock network takes the SDC's clock, which the gates pass on
by their enables. The gated clocks came out at 1.835e9 /s (pipeline gate,
workload 1.834e9 /s) and 4.97e8 /s (shadow gate, workload 3.97e8 /s). The
released tree stage reads 1.518 mW for the clock cells, against 1.446 mW at
sign-off on the routed tile.

The released tree has 145 buffers, 133 of them BUFx12f, with 128 leaves
driving up to 24 register clock pins each. Its largest slew at a register
is 25.8 ps, against an aim of 37.5 ps, so the leaves are oversized. The
clock power splits as follows in the tile's sign-off run (mW).

=====================================  ========  =========
Part                                   Internal  Switching
=====================================  ========  =========
132 leaf buffers (BUFx12f, BUFx16f)    0.570     0.635
12 upper buffers and the root delay    0.070     0.155
six clock gates                        0.013     0.004
=====================================  ========  =========

The leaves' switching power is almost all register clock pins: 2,768 pins
of 0.48 fF at 0.7 V and the pipeline gate's 1.83e9 edges per second give
0.59 mW, which no tree can remove. The part a tree can reach is the leaf
buffers' internal power, about 2.3 fJ an edge for each BUFx12f. The flops'
own clock energy is about 0.5 fJ an edge and barely moves with slew
between 5 and 40 ps. Two variants were chosen from that: smaller leaf
cells at the same cluster size (small_leaves: buffers BUFx12f, BUFx8 and
BUFx6f), and half as many leaves with the same cells (wide_clusters:
cluster size 48). A control with the released settings rebuilt the
released tree stage byte for byte (its DEF equals
build/gemm_tile_1200_spare/4_2_tree.def).

The trial figures are listed in the following table (power at TT, latency,
skew and slack at the tree stage on placement estimates, with the sign-off
aim of the flow).

===========================  ==========  ============  =============
Figure                       Released    small_leaves  wide_clusters
===========================  ==========  ============  =============
clock cells, mW              1.518       1.233         1.204
  internal                   0.658       0.437         0.407
  switching                  0.859       0.796         0.795
registers, mW                4.003       3.994         3.994
saving of a tile, mW         0           0.294         0.323
saving of the core, mW       0           2.35          2.58
clock buffers                145         157           95
  BUFx12f, BUFx16f           133, 11     23, 0         67, 27
  BUFx8, BUFx6f              0, 1        82, 52        0, 1
latency at SS, ps            166.9 to    160.2 to      165.1 to
                             206.6       200.2         203.8
skew at SS, FF, ps           39.7, 26.6  40.0, 24.3    38.7, 28.4
setup at SS, ps              28.0        17.5          15.0
hold at FF, ps               2.4         5.9           6.2
hold buffers of the stage    1273        1267          1335
cell area, um2               2176.0      2166.1        2169.6
===========================  ==========  ============  =============

Both variants save about a fifth of the clock power, 2.3 to 2.6 mW at the
core for eight tiles, at the price of 10 to 13 ps of setup at SS at this
stage (the routed tile signed off at 36.7 ps). The leaves of both reach the
aim of 37.5 ps at the registers. The latency stays inside the tile's
window of 150 to 230 ps at SS, so the tile's views would move by a few
picoseconds and the core's tile latency check must be run again. Neither
variant was routed or signed off, and the tree-stage estimate read the
released tree 5% above sign-off, so the routed saving is likely nearer
2.2 to 2.5 mW. A change of settings alone, no RTL change.

The top's tree was not tried. Its clock cells draw 4.10 mW: 260 BUFx12f
(3.44 mW) and 34 BUFx16f (0.63 mW), all RVT, internal 1.73 mW and
switching 2.37 mW. The tile's trial took a third off the internal part and
a fourteenth off the switching part, which would be about 0.7 mW at the
top. Its leaves also drive the tiles' and SRAMs' clock pins and a spine,
so this is a rough estimate.

2 Clock gating and zero operands
--------------------------------

The tile already gates every register: the pipeline gate (array_en, high
76.4% of the workload), the shadow gate (wgt_shift, 16.5%) and the four
swap gates (1%). The what-if groups the registers by name and compares, at
sign-off's activity, the clock edges per cycle with the data changes per
bit and cycle. A gate can open no less often than its busiest bit changes,
so each group with fewer than one change in ten edges had its clock pins
(and any leaf buffer that drives it alone) scaled to that share, which
bounds the saving from above.

=================================  =====  ======  =======  =====  =========
Group                              Flops  Edges   Changes  mW     Saves, mW
=================================  =====  ======  =======  =====  =========
tile: PE sums                      1152   0.764   0.310    2.101  none
tile: PE products                  720    0.764   0.281    1.274  see below
tile: north_sum                    288    0.764   0        0.322  0.322
tile: decoder shift and swap       22     0.764   0.03     0.024  0.024
core: u_feeder                     2803   0.784   0.305    4.934  none
core: u_drain                      1108   1.000   0.312    2.449  none
core: u_result                     416    1.000   0.092    0.677  0.569
core: u_weight_loader              352    1.000   0.094    0.557  0.472
core: u_control                    182    0.554   0.008    0.149  0.099
core: u_sequencer                  82     1.000   0.051    0.126  0.037
=================================  =====  ======  =======  =====  =========

The tile's north_sum registers never change in sign-off's workload because
the activity is that of u_tile0, whose psum_in is tied to zero. In the
seven other tiles they carry the column sums. A gate would therefore save
0.32 mW in u_tile0 alone, although sign-off's figure, eight times that
tile's, would fall by 2.58 mW. It would also need a tile that knows it is
first, that is a new port or a tile of its own, which the same pins rule
out. The core's u_result and u_weight_loader are clocked every cycle
while their busiest bits change in a quarter of the cycles. Gates on their
load enables would save up to 1.0 mW together, with u_control and
u_sequencer 1.2 mW. That is an upper bound. The real enable share is not
known from the activity, which gives each bit alone.

Zero operands were estimated from the duties of the decoder's mantissa
flops and of each PE's weight mantissa flops, taken as independent bits.
The product of a PE is zero for a mean share of 0.197 of the cycles. The
PEs' product registers draw 1.274 mW and their multiplier cones (the cells
in the fanin of the product registers inside each PE) 0.866 mW, so a gate
on the product register and isolation of the multiplier inputs in those
cycles would save 0.415 mW a tile, 3.32 mW for eight. Against that stand
48 clock gates on the pipeline clock, a zero flag a PE and the masking of
the product into the sum, for which about 0.15 to 0.2 mW a tile is
estimated from the tile's own gates and flops (not synthesized). The net
is about 1.5 to 2 mW at the core.

These candidates need RTL changes (rtl/tile/pe.v and pair_decoder.v for
the zero flags and gates, the core's result and weight paths for their
load enables), then synthesis, equivalence to the new RTL, the bench and a
full rebuild of tile and core. The gates' enables add a path into each
gate's latch within the same cycle.

3 Hold cells
------------

The repairs name their hold buffers hold*, and the top's delay cells are
the kit's HB cells. Each was traced forward to the pin it pads.

=================================  =====  ======  =========
Hold cells                         Cells  um2     mW at TT
=================================  =====  ======  =========
tile, all                          1273   110.39  0.0390
  D of north_sum (psum_in)         733    66.09   0.0001
  D of the PE shadow registers     280    23.07   0.0216
  scan inputs                      83     6.34    0.0064
core top, all                      2186   144.33  0.4625
  D of u_drain                     772    51.77   0.0003
  SRAM inputs                      588    36.31   0.3515
  D of u_act_write, u_feeder       422    30.12   0.0655
  scan inputs                      204    12.23   0.0233
=================================  =====  ======  =========

The tile's 1273 hold buffers (670 BUFx2 and 603 BUFx4) come from the tree
stage, and 733 of them pad psum_in into north_sum, whose input budget
allows an arrival 16 ps before the clock. They draw nothing in u_tile0,
whose sums are zero, but toggle with the column sums in the other seven
tiles, which sign-off's figure does not count. At the top the HB cells
before the SRAM inputs draw 0.35 mW, because each SRAM is clocked with the
registers around it and its inputs need the full hold (Top clock trees,
section 1). All hold cells of the signed-off levels together draw 0.31 mW
(tiles, counted eight times) and 0.46 mW (top), so no more than 0.77 mW can
be recovered here, and only by moving hold elsewhere (a later SRAM clock, a
tighter psum_in budget). No RTL change.

4 Slower cells on paths with slack
----------------------------------

Every logic cell off the clock network whose worst setup slack exceeds
100 ps was swapped in sta, one threshold step up in one trial and one drive
strength down in the other. The database was not touched, and every cell
was restored afterwards (the totals read as before).

=================  =======  =========  ==============  ============
Level, trial       Swapped  Saves, mW  Setup SS, ps    Hold FF, ps
=================  =======  =========  ==============  ============
tile, threshold    181      0.0051     36.7 to 3.8     3.1 to 3.1
tile, drive        309      0.0040     36.7 to 24.2    3.1 to 1.4
core, threshold    1326     0.0497     74.3 to -67.1   8.0 to 8.0
core, drive        1906     0.0954     74.3 to -3.6    8.0 to 8.0
=================  =======  =========  ==============  ============

Of 6295 such cells in the tile only 181 were not RVT already, since the
tape-out build's leakage recovery swapped the rest. Leakage at TT is
0.012 mW a tile and 1.29 mW at the core, almost all of the core's in the
SRAMs. What a swap saves is the internal power and input capacitance of a
slower or smaller cell, and these cells switch little. Each trial lost
more slack than the 100 ps floor suggests, because a slower edge also
slows the side branches of its net. At most 0.14 mW at the core, at a loss
of the core's setup margin. No RTL change.

5 SRAM clocks
-------------

The fakeram Liberty charges 1.345 pJ at each edge of the clock pin,
whatever ce_in is, which is 3.23 mW an SRAM at 1.2 GHz. ce_in is
reset_n & (read_en | write_en) in the wrappers (rtl/lib/sram_256x128.v and
sram_256x64.v). A clock gate in front of each SRAM's clock pin, enabled by
that signal, would leave the edges of the cycles in which ce_in is high.
The what-if scaled each clock pin's activity by that share.

=========================  ==============  ===============  =========
SRAM                       Access share    Power, mW        Saves, mW
=========================  ==============  ===============  =========
u_acc_a0 to a2, b0 to b2   0.662 each      3.358 each       1.093 each
u_act_buf0, u_act_buf1     0.662 each      3.358 each       1.093 each
u_wgt_buf0, u_wgt_buf1     0.248 each      3.358 each       2.428 each
all ten                                    33.59            13.60
=========================  ==============  ===============  =========

The fixed allowance of 54.0 mW (power.macro_mw, per instance) does not
move, since the limits set it. The model's read data go unknown in a
cycle without ce_in, so a gated clock that keeps the last read word is no
change that the bench can see. Each gate costs one ICG on the SRAM's clock
branch (the top's one ICGx8DC draws 0.018 mW ungated) and puts ce_in's
path onto the gate's enable, which must settle before the rising edge as
ce_in does today. The gate adds its delay to the SRAM's clock, so the hold
cells before the SRAM inputs must be repaired again. RTL change in the
wrappers, then a full rebuild of the core.

6 Ranking
---------

The candidates are ranked in the following table (saving at TT of the
core's total).

=====  ============================  ===========  ==========================  ===  ========================================
Rank   Candidate                     Saving, mW   Cost                        RTL  Reason in the figures
=====  ============================  ===========  ==========================  ===  ========================================
1      SRAM clock gates on ce_in     13.6         10 ICGs, SRAM hold again    yes  every edge charged, access 0.66 and 0.25
2      smaller or fewer tile leaves  2.3 to 2.6   10 to 13 ps setup (tree)    no   leaves' internal power, slew 25.8 ps
3      zero-operand gating in PEs    1.5 to 2     48 ICGs, zero flags         yes  operands zero in 0.197 of cycles
4      core load-enable gates        up to 1.2    enables into gates          yes  u_result, u_weight_loader change 1/4
5      top leaf buffers              about 0.7    not tried                   no   260 BUFx12f, internal 1.73 mW
6      hold cells moved              up to 0.77   hold elsewhere              no   SRAM input HB cells 0.35 mW
7      north_sum gate (u_tile0)      0.32         new port                    yes  u_tile0's psum_in is zero
8      slower cells on slack         under 0.15   12 to 141 ps setup          no   low activity, leakage 0.012 mW
=====  ============================  ===========  ==========================  ===  ========================================

7 Not done
----------

No variant tree was routed, repaired after routing or signed off, and no
routed power figure exists for it. A variant with both wider clusters and
smaller cells was not built. The top's tree, the gates of sections 2 and 5
and the hold moves of section 3 were estimated, not built. The enable
shares of section 2 are bounds or come from bit duties taken as
independent, since the sign-off activity gives each bit alone. The gap of
about 1.3 mW between this run and sign-off at the core (see the
introduction) was traced later (section 8). The north_sum registers and their hold buffers in the
seven tiles after u_tile0 draw power that sign-off's figure leaves out,
which was not estimated.

8 Hierarchy divider of the core's SPEF
--------------------------------------

Sign-off's power script sets the path divider to the SPEF's own
``*DIVIDER`` before ``read_spef`` and sets it back to ``/`` afterwards
(``power/power.tcl`` of the core's sign-off run, run by openroad with one
thread). ``scripts/power_whatif.tcl`` now reads each corner's SPEF the same
way and reports the nets left without parasitics. The what-ifs were then
run again on release 1.4 into the build, with the tables written outside
doc/power::

  make power-whatif THREADS=2 POWER_WHATIF_TABLES=build/gemm_tile_1200_power_trial/divider

The run ended with exit status 0 after 8 min 12 s. The baselines before and
after the change are listed in the following table (mW at TT).

=========================  ==========  ==========  ==========
Figure                     Sign-off    Before      After
=========================  ==========  ==========  ==========
tile total                 7.661       7.6609      7.6609
core clock                             4.0953      4.0953
core sequential                        9.2826      9.2826
core combinational                     4.0803      4.0803
core cells                 17.764      17.458      17.458
core SRAMs, Liberty        34.615      33.5875     33.5875
=========================  ==========  ==========  ==========

Both tables came out the same byte for byte as doc/power/candidates_tile.txt
and candidates_core.txt, so the 1.3 mW is not gone. The SPEFs give
``*DIVIDER /``, which is the timer's own divider, and the log reads::

  power_whatif: 162 of 15719 nets without parasitics
  power_whatif: 410 of 22863 nets without parasitics

The gap was then traced in a separate load of the core at TT with the
what-if's inputs (netlist, TT SPEF, sign-off's port file and activity
script), comparing every instance with sign-off's instance table. With the
kit's SRAM views, the SRAMs lack 1.027 mW of switching on their read data
and the top's cells lack 0.306 mW (0.188 mW internal, 0.117 mW switching),
together 1.333 mW. With sign-off's copies of the two SRAM views instead
(``power/macro0.lib`` and ``macro1.lib``, whose ``rd_out`` arc is
combinational from ``clk``), both groups equal sign-off's figures to
0.001 mW. The gap therefore lies in the SRAM views, as at the start of run
power_report, and not in the parasitics. The what-if still reads the kit's
views, since reading the copies would change the committed candidate
tables. Which of the top's cells make up the 0.306 mW was not traced cell
by cell, and the SRAM clock gating what-if was not repeated on the copies.
