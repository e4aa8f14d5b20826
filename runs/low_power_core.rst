Power-recovery core: layout and sign-off
=======================================

Run low_power_core took level gemm_core_1200_low_power, the core of the
power-recovery build, from the patched copy of release 1.5 to its final
database, GDS, netlist, picture and scan shift, and signed it off. The
level runs release 1.3's core stages with spare clusters after global
placement, the spare flops fixed after the tree, the bus input hold stage
after the ECO stage and leakage recovery after fill. Outline, ports, pins
and pin order are release 1.2's ([frozen] against its final DEF). Every
layout run used ``THREADS=4``, one at a time, and every figure below is
from the build with the commit named in its section.

The core was first built on release 1.3's tile views (``make
gemm_tile_level=gemm_tile_1200_spare gemm_core_level=gemm_core_1200_low_power``)
and, once the power-recovery tile had written its views, on those with
``make low-power-gemm_core-final`` and the targets of section 6. The tile
wrote new views twice while the core was built. The final core is built on
its latest views and GDS, with which the tile's own sign-off run ended
SIGNOFF PASS at 8.276 mW. A full build from synthesis to the
final database took 3 min 9 s to 3 min 39 s, and GDS, netlist, picture and
scan shift another 49 to 52 s.

1 Design
--------

The patched copy adds a clock gate (``u_clock_gate``, an ICGx1 in the
RTL) in front of each SRAM's macro clock, enabled by the wrapper's chip
enable, and load-enable gates in the result read path and the weight
loader. STATUS.ERROR (``u_control.u_ahb_regs.error_q``) is synthesized as
an hclk flop with an asynchronous clear on hresetn. The scan stage swapped
5,090 flops, as in release 1.3, and left ``error_q`` a DFFASRHQNx1 like the
other asynchronous-clear flops. It is on no chain (``4_1_chains.chains``),
and chain 8 keeps 129 flops. The scan shift of the final netlist passed on
all nine chains (3,403 or 3,404 flops on chains 0 to 7, 0 bits wrong of
256 on each).

2 SRAM clocks in the tree
-------------------------

In the tape-out core the tree stage took each SRAM clock pin off the clock
net before the tree builder ran and hung it on a BUFx12f of its own, placed
beside the nearest leaf buffer and fed from that leaf's input net. On the
gated design that buffer would bypass the gate. The level's own tree script
(``flow/gemm_core_1200_low_power/tree.tcl``) therefore takes the gate's
clock input off the net instead, leaves the macro pin on the gate's output,
and after the tree places the gate where the buffer stood, sized up to
ICGx4 (``tree(sram_gate)``). ``tree(sram_levels)`` says how many nets
above the leaf the gate hangs, and ``tree(sram_levels,WRAPPER)`` overrides
it for one SRAM. The stage writes ``4_2_tree.sram.rpt``, and
``sram_clocks.tcl`` run on its own reports any stage the same way.

The trials are listed in the following table (tree stage on placement
estimates, release 1.3's tile views, pin arrival less the mean arrival of
the registers that launch into the SRAM).

================================  ============  ============  ==========  =============
Setting                           Pin, SS (ps)  Pin, FF (ps)  SS setup    Hold cells at
                                                              (ps)        SRAM inputs
================================  ============  ============  ==========  =============
Gate on the leaf's input net      +38 to +92    +9 to +59     54.4        618
Two nets above the leaf           -24 to +41    -20 to +38    40.9        204
Three for u_acc_a0, u_acc_b0,     -69 to +42    -35 to +39    55.9        46
u_act_buf1, two for the rest
================================  ============  ============  ==========  =============

The last setting was kept. The seven SRAMs on two levels stand within
42 ps of the registers around them at SS and FF, and the three whose inputs
took most hold cells are clocked 49 to 69 ps ahead of their registers at SS
and 21 to 35 ps at FF. Their read paths gain that much setup. The gate
enables keep at least 175 ps of setup at SS in the final layout.

The final layouts are compared in the following table (flow extraction,
``6_2_recover.spef``; arrivals early at FF and late at SS). The hold cells
are the HB cells in the chains that drive the SRAM inputs. Release 1.4 is
a metal-only change of release 1.3 and has the same cells.

=============================  =====================  =====================
Figure                         Release 1.3 and 1.4    Power-recovery core
=============================  =====================  =====================
SRAM pin arrival, SS (ps)      438.9 to 485.2         419.8 to 493.5
Launching registers, SS (ps)   424.7 to 460.7         447.7 to 482.6
SRAM pin arrival, FF (ps)      209.6 to 239.0         196.5 to 224.7
Launching registers, FF (ps)   202.2 to 221.3         212.9 to 224.7
Worst hold into an SRAM, FF    16.5 ps                14.5 ps
Worst setup from read data,    115.3 ps               159.5 ps
SS
Hold cells at SRAM inputs      450                    362
=============================  =====================  =====================

The count follows the placement more than the settings. The same settings
left 77 hold cells on release 1.3's tile views, and 165 and 104 (without
and with the smaller top leaves of section 3) on the tile's first views.
On the final placement u_acc_b0's pin leads its registers by only 9 ps at
FF, and u_acc_b1's comes 11 ps after them at SS, so their inputs took 120
and 95 cells, and u_acc_a0 and u_act_buf0 64 each. The levels were chosen
on the earlier placements and were not chosen again for this one. The
power report's 588 SRAM input hold cells were counted forward from each
hold cell and are not comparable with these.

Release 1.3's stage 5_4_inputs pads the AHB-Lite inputs at their ports to
20 ps of hold from the hclk pin at FF, and it does the same here (59 cells,
worst input 22.2 ps). SRAM input hold is repaired by the tree stage with
the kit's HB cells and by the ECO stage, as in release 1.3, and the ECO
stage found nothing to mend.

3 Top tree leaves
-----------------

The register tree was built with the tile's smaller leaf cells
(``tree(buffers)`` BUFx12f, BUFx8 and BUFx6f, RVT) in place of BUFx16f and
BUFx12f. It took 58 BUFx12f, 187 BUFx8 and 56 BUFx6f, against 264 BUFx12f
and 39 BUFx16f on the tile's first views. Sign-off's slack, electrical and
clock checks passed on both layouts, with the figures listed in the
following table. The final build has 72 BUFx12f, 235 BUFx8 and 48
BUFx6f.

================  ==============  ==============
Figure            Stock leaves    Small leaves
================  ==============  ==============
Setup, SS (ps)    79.7            35.5
Hold, FF (ps)     9.7             7.9
Tree stage setup  54.5            38.1
Global route      55.8            21.2
================  ==============  ==============

The measure keeps 0 ps of setup at SS and of hold at FF, and leakage
recovery swapped no cell on a path below its margin (181 ps), so it was
kept. Its power saving was not measured apart, since one full sign-off run
was made.

4 Stages
--------

The worst slack of each stage of the final build is listed in the
following table (ps, the flow's timing). Placement and chains time with
ideal clocks.

=============  ===========  ==========
Stage          Setup, SS    Hold, FF
=============  ===========  ==========
3_3_detail     67.4         1.2
4_1_chains     -133.8       24.5
4_2_tree       27.1         5.1
5_1_groute     36.5         9.6
5_2_droute     52.7         7.7
5_3_eco        52.7         7.7
5_4_inputs     52.7         7.7
6_1_fill       52.7         7.7
6_2_recover    52.7         7.7
Sign-off       52.8         4.3
=============  ===========  ==========

The ECO stage found no violation and left the routed database as it was.
The tile pins lead the registers' mean arrival by 205.5 ps at SS after the
tree stage, for a setting of 200 ps, since the power-recovery tile's own
tree is 33 to 36 ps longer than the tape-out tile's. Leakage recovery
swapped 793 cells (224 SLVT to RVT, 76 SLVT to LVT, 493 LVT to RVT) and
kept 2,076 of 2,869, with no swapped cell below its margin of 181 ps.

The tree stage also moves every spare flop that insertion hung behind a
load-enable or feeder clock gate to the gate's clock input (14 flops). On
the first full sign-off run three such flops (spare_5, spare_6 and
spare_11) failed the equivalence check, as their next state stays unknown
until the gate first opens:

::

  ERROR equiv        5 of 6 items passed, 63 s
          error registers: 3 of 5156 registers' next states are undecided: spare_11_flop_clk, spare_5_flop_clk, spare_6_flop_clk

That run was stopped after its routing and IR checks, and the core was
built again with the fix.

5 Spares
--------

The spare check on the routed core reports the following lines.

::

  spares: 446 cells in 36 clusters (36 full), 55.64 um2, 1.92% of 2903.2 um2 of logic cells
  spares: worst reach 29.78 um (u_weight_loader.permit_pending$_DFF_P_) over 5113 registers, limit 40 um
  spares: every spare as mapped, tied, chained and within reach

Every handshake and address-phase flop has a reset flop of its clock
within 23.81 um (``data_select_q[3]``, the farthest). The spare flops,
spare gates and the lock stage stay as in release 1.3 for a later
metal-only change, which the level does not run.

6 Sign-off
----------

The full sign-off run took 36 min at ``-j 4`` with ``--record``::

  signoff run signoff/gemm_core_1200_low_power.toml -j 4 --record --out build/signoff/gemm_core_1200_low_power_full

Every check passed but the goals, where the power goal failed:

::

  FAIL  goals        2 of 3 items passed, 0 s
          fail power_mw: 157.62 (at most 156)
  SIGNOFF FAIL gemm_core_1200_low_power (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

Setup at SS is 52.8 ps and hold at FF 4.3 ps. Sign-off counts each tile at
the 8.276 mW of the tile's own run. Its power is compared with release
1.4's run in the following table (mW at TT on test=workload, the top's
cells and the SRAMs summed from ``power/instances.tsv``).

=======================  ===========  =====================  ==========
Term                     Release 1.4  Power-recovery core    Change
=======================  ===========  =====================  ==========
Top cells                17.764       16.479                 -1.285
  clock                  4.095        3.452                  -0.643
  sequential             9.308        8.695                  -0.613
  combinational          4.361        4.333                  -0.028
SRAMs, Liberty           34.615       20.933                 -13.682
SRAMs, allowance         54.000       54.000                 0
Tiles (8 x own run)      61.287       66.204                 +4.917
Core                     167.666      157.617                -10.049
=======================  ===========  =====================  ==========

The SRAM clock gates take 13.68 mW off the SRAMs' internal power. The
top's cells draw 1.29 mW less, 0.64 mW of it in the clock network (smaller
leaves and load-enable gates together) and 0.61 mW in the registers. The
core's own measures save 14.97 mW. The
tile's own run rose from 7.661 to 8.276 mW, which adds 4.92 mW at the core
and leaves it 1.62 mW above the goal. The split of the tile's figure is the
tile's run's and is not analysed here. The run wrote the core's 15 figures
to ``runs/signoff.csv``, since it had no row.

The own checks on the final layout gave the following lines (build/checks-1.5).

::

  recovery: 793 swapped cells, worst 165.2 ps at sign-off (rebuffer21647), reserve 136.1 ps, largest flow-to-sign-off gap 16.3 ps
  IR drop tile 0.47% (at most 1.0%), top 0.95% (at most 2.0%), together 1.42% (at most 3.0%)
  keep-out 30 x 30 um at the northwest corner: 0 cells and wires on M1,M2,M3,M4,M5 (at most 0)
  widest channel 2.190 um (at most 10 um) between u_tile2 and u_tile3
  utilization 52.99% (53% within 1 points) of build/gemm_core_1200_low_power/2_4_grid.def

The SLVT share (5.23%) and the channel were read on the build of section
3, before the spare fix.

7 Not run or open
-----------------

- The power goal is missed by 1.62 mW, so the level is not signed off.
  The core's measures recover 14.97 mW against release 1.4, and the tile's
  own run adds 4.92 mW.
- The SRAM gates' levels were chosen on earlier placements. On the final
  one u_acc_b0 and u_acc_b1 take 120 and 95 hold cells. A choice of levels
  from each SRAM's own measure in the tree stage was not tried.
- The saving of the smaller top leaves alone was not measured, since one
  full sign-off run was made. Their sign-off setup cost was 44.2 ps on the
  tile's first views.
- The flat own checks (tile latency, core clock, flat timing) ran on the
  build of section 3 and the tile's netlist of that time, and were stopped
  during flat timing. The tile latency read 175.0 to 180.0 ps at SS, the
  flat core clock an insertion of 413.6 ps and a skew of 45.2 ps at SS,
  and flat func timing 28.6 ps of setup at SS and 5.5 ps of hold at FF.
  None was run on the final layout, nor were the tile views against flat
  timing, the cell count or the hand-off views.
- The tile's utilization check fails (61.03% against 58% within 1 point),
  which is the tile level's.
- The Makefile's ``make signoff`` has no steps for release 1.5.
- No metal-only trial was run on the core. Its spares and lock are in
  place.
- Sign-off's mutant check passed and notes three survivors, among them
  ``u_acc_b1.chip_enable`` stuck at 1 at the SRAM clock gate. They were not
  examined.
