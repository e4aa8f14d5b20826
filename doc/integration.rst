==================================
Garret-GEMM chip integration notes
==================================

1 Hand-off views
================

The core is delivered as one hard macro, ``gemm_core``, which contains eight
instances of the hardened tile ``gemm_tile``. The current releases are
1.7 and 1.6, both at 833 ps. Release 1.7 is the tape-out core: release
1.4's core changed in metal alone once more (section 10.6). Release 1.6
is the power-recovery build, release 1.5's tile with its core built anew;
``make mend-views`` writes its views into ``build/views-1.6`` with the
files of the table below (Garret-GEMM release 1.6). Both mend two defects
of the RTL that the earlier releases keep, so those are not current:
release 1.1 at 941 ps, release 1.2, its grade at 833 ps (section 8),
release 1.3, the grade's tape-out build (section 9), release 1.4, a
metal-only change on it, which adds STATUS.ERROR (section 10), and release
1.5, the first power-recovery build.
Release 1.1 adds the PROGRESS register (Garret-GEMM interface, section 3)
as an ECO on release 1.0's routed core, with the same outline, ports, pins
and tile, and its views are written by ``make progress-views`` into
``build/views-1.1``, with the tile's views unchanged. Release 1.0's views
are still written by ``make views``. Both levels are handed off,
the tile for flat timing of the core inside the chip and the core for chip
integration. ``make views`` writes every view from the routed layouts into
``build/views/gemm_tile`` and ``build/views/gemm_core`` and reads them back.
The views are listed in the following table.

=========  ===============================  ==========================  =====================================
Level      View                             Corners or modes            File
=========  ===============================  ==========================  =====================================
gemm_tile  GDS                                                          ``gemm_tile.gds``
gemm_tile  abstract LEF                                                 ``gemm_tile.lef``
gemm_tile  Liberty                          SS, TT, FF                  ``gemm_tile_ss.lib`` and so on
gemm_tile  Verilog netlist                                              ``gemm_tile.v``
gemm_tile  SPEF                             every corner                ``gemm_tile.spef``
gemm_tile  SDC                              func, capture, shift        ``gemm_tile_func.sdc`` and so on
gemm_core  GDS with the eight tiles merged                              ``gemm_core.gds``
gemm_core  abstract LEF                                                 ``gemm_core.lef``
gemm_core  Liberty                          SS, TT, FF                  ``gemm_core_ss.lib`` and so on
gemm_core  Verilog netlist, tile as a cell                              ``gemm_core.v``
gemm_core  Verilog netlist, flat                                        ``gemm_core_flat.v``
gemm_core  SPEF of the top                  every corner                ``gemm_core.spef``
gemm_core  SDC                              func, capture, shift        ``gemm_core_func.sdc`` and so on
=========  ===============================  ==========================  =====================================

The tile's abstract has its ``psum`` and ``wgt`` pins on M5 at the same x
on the north and south edges, its other pins on M4 on the west edge, and
its M5 straps as the VDD and VSS pins. It closes M1 to M5 over the whole
outline and leaves M6 and M7 free. The core's abstract has its pins on the
sides that section 3 gives, and its M7 straps as the supply pins over the
M6 straps. It closes M6 and M7 over the whole outline, and every layer
below M6 over the outline less the 30 x 30 um keep-out at the northwest
corner. Its footprint is the outline less the keep-out (section 3). The
SRAMs stand in the core's GDS as empty cells, since the kit has no layout
of them.

The Liberty views of both levels are written from the routed layout and
its extracted wires, one corner a session, from constraints without a
driving cell, so that the chip's own drivers apply. The SRAM macros have
a single typical Liberty view. Paths through them carry the 10% derate for
typical-only views, and every timing figure that rests on them is an
estimate. One extraction serves every corner. For flat timing of the core,
each tile copy reads ``gemm_tile.spef`` under its instance name, and the
top reads ``gemm_core.spef``.

The SDC files are complete in themselves and need no other file. The port
budgets count from a register clock pin of the level near the clock's
mean arrival, named in each ``-reference_pin``. A timer that passes no
clock edge through a clock gate held open by ``scan_en`` finds no clock at
the tile's reference register in shift mode, and then times nothing with
``gemm_tile_shift.sdc``.

The tile's Liberty views must lie within 10 ps of flat timing at the tile
ports, which the project's own checks hold them to. The core's view has no
such target. Against the core's own timing in func mode it reads the two
reset ports with more slack, by up to 257.6 ps on ``hresetn`` at SS,
because their bound ignores clock latency, which a Liberty check cannot
express. The paths from ``rst_n`` and ``hresetn`` must therefore be timed
from the netlist and SPEF. At every other port the view lay between
19.9 ps pessimistic and 1.9 ps optimistic against the core's own timing
(run release). In release 1.1's views the reset ports read up to 260.5 ps
optimistic and every other port between 21.2 ps pessimistic and 1.9 ps
optimistic (run release_1_1b).

This comparison counts every port budget from the clock edge at the
core's clock pin, not from the constraints' reference register, so its
slacks are sign-off's less the clock's mean arrival. Counted so, the
lowest hold slacks of release 1.1 at FF are on ``hwdata[8]`` and
``hwdata[15]``. That of ``hwdata[8]``, into ``u_ahb_regs.pass_count_q[8]``,
is -1.3 ps in the core's own timing and -10.3 ps in its Liberty view, with
8 ps of hold uncertainty (+12.2 and +3.0 ps in release 1.0). The view thus asks that ``hwdata[8]`` change no
sooner than 10.3 ps after the hclk edge at the core's pin. The budget's
minimum input delay of 0 counts from the reference register, whose clock
arrives 47.3 ps after that edge at FF, and from there the same path has
46.0 ps of hold slack (run hwdata_hold, on the views of run
release_1_1b).

Each view was read back once. Both abstracts matched their DEF in every
pin, layer and shape and in the outline, and the Liberty views matched the
abstracts' pins. The GDS matched the DEF's die, with the tile's own layout
in all eight places. The netlists linked, the flat netlist held the same
139,172 cells as the hierarchical one, the parasitics annotated the
netlists, and the SDC files read without a warning. The read-back is
described in the record "Hand-off views and their read-back". The core's
abstract with the keep-out open was read back in OpenROAD and in KLayout,
and its GDS was read for shapes in the keep-out (run views_keepout, record
"Keep-out in the core's abstract").

2 Clocks and resets at the boundary
===================================

The core takes two clocks with no phase relation, and the chip may run them
from any sources. Each clock may run at its listed period or slower, at any
ratio to the other. Either clock may stop and restart at any time, but both
run while a reset pin is low: while ``hresetn`` is low, for example, the
pass count clears only on clk edges. The clock requirements are listed in
the following table.

=======  =====  ==============  ===========  ==============================================
Clock    Side   Period (func)   Test modes   Ports timed against it
=======  =====  ==============  ===========  ==============================================
clk      west   941 ps          5.0 ns       act_*, wgt_*, res_*, scan chains 0 to 7
hclk     south  2.0 ns          5.0 ns       AHB-Lite, irq, scan chain 8
=======  =====  ==============  ===========  ==============================================

The 1200 MHz grade (release 1.2) takes clk at 833 ps in func mode and keeps
every other figure of this table, every port budget, pin and the outline
(specification, section 11).

The core's clock figures measured on the routed layout are listed in the
following table (make check-clock and make check-latency on the layouts of
the release run, flat timing of the top with all eight tiles).

======================================  ==================  ==========  =============
Figure                                  SS                  FF          Limit
======================================  ==================  ==========  =============
clk insertion, port to flop, largest    400.1 ps            227.3 ps    595 ps
clk skew over the compute flops         38.8 ps             22.9 ps     100 ps
clk pins of adjacent tiles apart        1.2 ps              0.8 ps      15 ps
tile latency, tile clk pin to flop      162.1 to 171.2 ps   not held    150 to 230 ps
======================================  ==================  ==========  =============

Port budgets count from the mean clock arrival at the core's port registers,
and the uncertainty is 28 ps for setup and 8 ps for hold. The data ports take
380 ps of input and output delay against ``clk`` and the AHB-Lite ports and
``irq`` take 1.0 ns against ``hclk``. In the capture and shift modes every
port takes 40% of the 5.0 ns period. The chip's clock tree balances the
core's insertion delay against its own registers on these ports. The core's
Liberty views carry the port timing at SS, TT and FF.

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously
and in either order, and each must be held low for at least 16 hclk cycles
and 16 clk cycles (32 ns at the listed periods). ``hresetn`` must be released synchronously to ``hclk``, within
1.0 ns after a rising edge, as an AHB-Lite system releases HRESETn.
``rst_n`` may be released at any time and needs no synchronizing in the
chip. A fabric reset also resets the compute side. In test mode the reset
pins drive the internal resets directly, so the tester holds them high
except where it resets the core on purpose. ``test_mode`` is static. The
reset ports must be timed from the netlist and SPEF (section 1).

``irq`` is a level on ``hclk``. The AHB-Lite port decodes ``haddr[7:0]``, so
the chip's decoder selects the core's 256-byte window with ``hsel``.

3 Outline, pins and keep-out
============================

The core measures 168.102 x 499.77 um (84,012 um2), three times as tall as
wide. The port sides are listed in the following table.

=====  ==============================================================================
Side   Ports
=====  ==============================================================================
west   res_* (north part), act_*, clk and rst_n (middle), wgt_* (south part)
south  hclk, hresetn, AHB-Lite, irq, test_mode, scan_en, scan_in, scan_out
=====  ==============================================================================

Signal pins lie on M4 on the west side and on M5 on the south side. The
chip routes over the core only on M8 and above.

A 30 x 30 um keep-out at the core's northwest corner is reserved for the
chip's thermal monitor. The core places no cell there and has no shape on
M1 to M5 or on V0 to V5 over it, fill included (make check-keepout on the
DEF, and the GDS read-back). It crosses the keep-out on M6 and M7 only,
with its supply straps and 19 signal nets (run views_keepout). The
keep-out is given in the following table, in the core's coordinates from
the lower left corner of its outline.

================  ========================================================================
Item              Value
================  ========================================================================
Corners           (0, 469.77) um and (30, 499.77) um
Open edges        north edge from x = 0 to 30 um, west edge from y = 469.77 to 499.77 um
Open layers       every layer below M6 (implants, M1 to M5, V0 to V5)
Closed layers     M6 and M7
Footprint         outline less the keep-out, an OVERLAP polygon of six corners
================  ========================================================================

The chip places the monitor in the notch of the core's footprint, within
these corners and on M5 and below, since M6 and M7 above it are the core's.
The abstract has no obstruction and no pin in the notch on any layer below
M6. The notch's edges are the edges of the core's obstructions, and the
chip keeps each layer's spacing from them. The monitor is reached on M1 to
M5 across the core's north and west edges. The core has no pin there, and
its nearest west pin (res_valid on M4) ends at y = 466.152 um, 3.6 um south
of the notch.

The footprint is the last shape of the abstract's obstructions. The kit's
technology LEF holds the OVERLAP layer only as a comment, and the chip's
technology LEF must define it (a layer of type OVERLAP) for its tools to
read the footprint. Without it OpenROAD warns (ODB-0176) and reads the
core's obstructions alone, which leave the notch open as well.

4 Supply and power
==================

The core's grid has M6 and M7 straps over the whole core, joined to the tile
straps on M5 and to the SRAM supply pins on M4. The M7 straps are the core's
supply pins (VDD and VSS), and the chip grid connects to them from above.

The static IR drop limit is 3% of each rail, shared as 1% inside the tile and
2% in the core's top level, measured from the core's supply pins. The chip's
own grid drop adds to this, so the chip's budget for each rail must leave the
core its 3%. The figures of the release run are listed in the following
table. Power is the sign-off command's figure from the workload run of the
bench (test=workload) at TT.

==========  ===========  ===========  ==========
Level       IR drop      Limit        Power
==========  ===========  ===========  ==========
gemm_tile   0.30%        1%           6.90 mW
gemm_core   0.79%        2%           156.7 mW
==========  ===========  ===========  ==========

In the core's analysis each 256x128 SRAM draws 6 mW and each 256x64 SRAM
3 mW, and each tile draws the power of its own run.

The tile's own run takes the activity of ``u_tile0``, whose ``psum_in`` is
tied to zero, so it understates the seven tiles below it. Analysed flat,
with all eight routed tiles on the workload's activity, release 1.4's core
draws 171.5 mW at TT against sign-off's 167.7 mW, and tiles 1 to 7 draw
8.24 to 8.35 mW each (Garret-GEMM release 1.4 power, section 4). The
chip's supply and thermal budgets should take the flat figure.

The core gives the thermal monitor no supply. Over the keep-out its grid
has three VDD and three VSS straps on M7, which are part of the supply
pins, and five VDD and six VSS straps on M6, joined to them by V6 arrays.
It has no M5 strap and no V5 there (run views_keepout). The abstract closes M6 over the
keep-out, so no via of the chip may land on the core's straps above the
monitor. The monitor is supplied from the chip's own grid, brought in on M1
to M5 across the core's north or west edge.

5 SRAMs
=======

The ten SRAMs are the kit's fakeram macros (eight fakeram_256x128 and two
fakeram_256x64). The kit gives them a LEF abstract and a single typical
Liberty view, and no layout. The core's GDS therefore holds them as empty
cells. The chip must merge the real SRAM layout in their place and time the
core again with the SRAMs' own corner views. The constraints derate the
SRAM views by 10% in place of the missing corners. Every timing, power and
IR figure of the core that rests on them is an estimate: the core's slack at
each corner, its power and its IR drop.

6 Test and scan
===============

The core has nine scan chains, which never mix the two clocks. Chains 0 to 7
(``scan_in[7:0]``, ``scan_out[7:0]``) are clocked by ``clk``. Each holds a
band of the top's compute flops and then four tile chains of one pair of
tiles, alternating between them, so that no tile's scan output returns to
the same tile. Chain 8 (``scan_in[8]``, ``scan_out[8]``) is clocked by
``hclk`` and holds the fabric flops. The chains of the release run are
listed in the following table (``4_1_chains.chains`` of the top's run,
where tile chain 2.1 is chain 1 of ``u_tile2``).

=====  ======  ========  ========  =========  ========================
Chain  Clock   Flops     Inverted  Top flops  Tile chains in order
=====  ======  ========  ========  =========  ========================
0      clk        3,366  no              616  0.0, 1.0, 0.1, 1.1
1      clk        3,366  no              616  1.2, 0.2, 1.3, 0.3
2      clk        3,367  yes             617  2.0, 3.0, 2.1, 3.1
3      clk        3,366  no              616  3.2, 2.2, 3.3, 2.3
4      clk        3,366  no              616  4.0, 5.0, 4.1, 5.1
5      clk        3,367  yes             617  5.2, 4.2, 5.3, 4.3
6      clk        3,366  no              616  6.0, 7.0, 6.1, 7.1
7      clk        3,367  yes             617  7.2, 6.2, 7.3, 6.3
8      hclk          54  no               54  none
=====  ======  ========  ========  =========  ========================

Release 1.1 splices its new flops into the chains of their clocks. The 35
new compute flops join chain 1, which then holds 3,401 flops and returns
its input inverted, and the 70 new fabric flops join chain 8, which then
holds 124 flops and is not inverted (run release_1_1b). The other chains
are as above. The select flop of the new register and the two flops of the new count reset
synchronizer have asynchronous clears and stay off the chains, as the
flops of their kind in release 1.0 do. Every chain of release 1.1 shifted
256 bits without error (make gemm_core_progress-scan-shift, run
release_1_1b).

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. A compute chain
begins at a top flop near its ports, runs through its band of top flops and
its four tile chains, and ends at a top flop near its ports. ASAP7's scan
flop has an inverting output, so a chain marked inverted returns its input
inverted. Every chain of the routed core shifted 256 bits
without error in simulation (make gemm_core-scan-shift). The modes are
listed in the following table.

=========  =============================  ==============================
Mode       Case analysis                  Periods
=========  =============================  ==============================
func       test_mode = 0, scan_en = 0     clk 0.941 ns, hclk 2.0 ns
capture    test_mode = 1, scan_en = 0     clk and hclk 5.0 ns
shift      test_mode = 1, scan_en = 1     clk and hclk 5.0 ns (200 MHz)
=========  =============================  ==============================

The reset synchronizers, the AHB-Lite address-phase and HREADYOUT flops and
the data-port ready and valid output flops are not on the chains.

7 What was checked
==================

Both levels were signed off by the sign-off command in every mode at SS, TT
and FF, with the tile's views in the core (run release, and run release_1_1b for
release 1.1; README, section "Releases"). The project's own checks held the floorplan targets, the clock
figures above, the SLVT share, the IR split, the cell count and the tile
views against flat timing at every corner and mode. The hand-off views were
read back as section 1 says, the keep-out in the core's abstract and GDS
among them.

Release 1.1 was signed off in the same way as the configuration
``gemm_core_progress``, on the released tile's views and run, with a frozen
table that holds the ports, pins, pin order, outline, placement and clock
tree of release 1.0's core but for the cells and sinks that the ECO lists
and the layers V5, M6, V6 and M7 (run release_1_1b). The ECO holds every
released wire on M6 and M7: the grid, the 19 nets that cross the keep-out
there and the 3,202 signal nets with wires there are as released (make
progress-upper-layers, record "Release 1.1 ECO", section 6).

The following were not checked. The SRAMs have no layout and no corner
views, so the core's DRC and LVS stop at their abstracts and their timing
is an estimate. No antenna rule applies in the kit, and the abstracts carry
no antenna values. Static IR drop was analysed, and dynamic drop was not.
The core's Liberty view cannot carry the reset ports' bound. No test
pattern generation or fault coverage run was made for the scan chains. No
monitor was placed in the keep-out in a chip layout, so the notch's use by
a chip's placer and router is not proven.

8 The 1200 MHz grade
====================

Release 1.2 is a second grade of the core for a compute clock of 833 ps at
SS (specification, section 11), with release 1.1's function. It takes the
place of release 1.1 on the chip: its outline, ports, pins, pin order,
keep-out, supply pins and AHB-Lite and data port budgets are release
1.1's, and sign-off's frozen check held the ports, pins, pin order and
outline of both grade levels against the released tile and core (run
grade_signoff). ``make grade-views`` writes the grade's views into
``build/views-1.2``, with the same files as section 1, and reads them
back. The grade's tile keeps the module name ``gemm_tile``, so a chip must
not mix the two grades' tile views.

What differs between the grades is listed in the following table (run
grade_signoff for 1.2, run release_1_1b for 1.1).

==============================  ==========================  ==========================
Item                            Release 1.1                 Release 1.2
==============================  ==========================  ==========================
clk period in func mode         941 ps                      833 ps
Liberty views                   timed at 941 ps             timed at 833 ps, faster arcs
SDC views                       clk 941 ps                  clk 833 ps, crossing and
                                                            reset bounds 833 ps
Power at TT, test=workload      156.7 mW                    168.3 mW
Tile power, own run             6.90 mW                     7.68 mW
Tile leakage at TT              0.005 mW                    0.016 mW
SLVT share (tile, top)          0%, 0%                      9.2%, 10.1%
Scan chains 0 to 7              3,366 to 3,401 flops        3,370 or 3,371 flops
Scan chain 8                    124 flops                   124 flops
==============================  ==========================  ==========================

The chains of the grade are stitched anew, so a tester needs the grade's
chain table (``4_1_chains.chains`` of the grade core's run), whose lengths
and inversions differ from release 1.1's. Chains 1, 2, 3, 5, 6 and 7
return their input inverted. As in release 1.0, the flops with an
asynchronous clear stay off the chains: both stages of each reset
synchronizer, the AHB-Lite address-phase record, ``hreadyout_q``,
``hresp_q``, ``act_ready``, ``wgt_ready`` and ``res_valid``, and in both
releases 1.1 and 1.2 the stages of the pass count's reset synchronizer and
the select flop of PROGRESS. Stuck-at faults on their pins are left to
functional patterns, and no fault coverage was computed for either grade.

Counted from the core's ``hclk`` pin, the lowest hold slack of an AHB-Lite
input at FF is on ``hwrite`` in the core's own timing (-34.0 ps) and on
``hready`` in its Liberty view (-37.2 ps). Release 1.1's lowest was
``haddr[1]`` (-28.5 ps own, -29.2 ps in its view), and 27 of its 31 timed
inputs were negative from the pin too (run input_hold). The view thus asks
that ``hready`` change no sooner than 37.2 ps after the hclk edge at the
core's pin. The budget's minimum input delay of 0 counts from the reference
register, and from there sign-off finds no hold miss (9.0 ps the worst).
The compute ports lie within the chip's balancing of the clk tree, as in
release 1.1. The tape-out build pads these inputs (section 9).

9 The tape-out build
====================

Release 1.3 is the build of the 1200 MHz grade that goes to tape-out
(specification, section 12). It has release 1.2's RTL, function, clocks,
budgets, outline, ports, pins and pin order, which sign-off's frozen check
holds against release 1.2's tile and core, so it drops into release 1.2's
place. Its levels are ``gemm_tile_1200_spare`` and
``gemm_core_1200_spare``, and the tile keeps the module name
``gemm_tile``, so a chip must not mix its tile views with those of another
release. ``make spare-views`` writes its views into ``build/views-1.3``,
with the same files as section 1, and reads them back.

What differs from release 1.2 at the boundary is listed in the following
table (runs spare_build and spare_signoff, section 3, on the core of
commit 70cb576; the Liberty views' hold by ``scripts/view_input_hold.tcl``
on the FF views of both releases).

==============================  ==========================  ==========================
Item                            Release 1.2                 Release 1.3
==============================  ==========================  ==========================
Spare clusters (tile, top)      none                        18 in each tile, 31
SLVT share (tile, top)          9.22%, 10.12%               6.98%, 3.28%
LVT share (tile, top)           18.76%, 6.09%               15.11%, 6.78%
Leakage at TT, tile's cells     0.0143 mW                   0.0110 mW
Leakage at TT, top's cells      0.0171 mW                   0.0076 mW
AHB-Lite hold from the hclk     -34.0 ps (hwrite)           21.4 ps (hwdata[3])
pin at FF, own timing
AHB-Lite hold from the hclk     -37.2 ps (hready)           19.9 ps (hwdata[6])
pin at FF, Liberty view
Scan chains 0 to 7              3,370 or 3,371 flops        3,392 or 3,393 flops
Scan chain 8                    124 flops                   129 flops
==============================  ==========================  ==========================

The own timing is the input stage's, on the flow's extraction before
fill and recovery. The Liberty view of release 1.3 thus asks that no
AHB-Lite input change sooner than 19.9 ps after the hclk edge at the
core's pin (``hwdata[6]``; 20.2 ps for ``hwdata[3]``), 0.1 ps less than
the stage's aim of 20 ps.
The inputs ``htrans[0]`` and ``hwdata[31:16]`` have no hold check: the
core does not read them.

9.1 Spare cells
---------------

Each cluster holds two inverters, a buffer, NAND2, NOR2, AOI21, OAI21, XOR2
and XNOR2 gates (LVT, x1 or x2), a tie-high and a tie-low cell (RVT), in
one row, and in the row above one scan flop (``SDFHx1``, RVT) for each clock
domain that it serves, and, near the handshake and address-phase flops, one
flop with an asynchronous clear (``DFFASRHQNx1``, RVT). Every gate input is
on the cluster's ties and every gate output is open. A spare is named
``spare_N_TYPE_K`` for cluster N, and its net ties ``spare_N_tie_low`` and
``spare_N_tie_high``. Every spare is fixed in place and marked dont_touch.

The clusters of the tile are listed in the following table, printed by
``scripts/spare_table.py`` from the spare map of run spare_build
(``build/gemm_tile_1200_spare/4_3_lock.spares``). Coordinates are in um from
the tile's origin, at the center of the cluster, on the edge between its
gate row and its flop row. Every tile has the same clusters.

=======  ==========  ==========  ========================================
Cluster  Center x    Center y    Flops (clock)
=======  ==========  ==========  ========================================
0             7.857       7.830  scan flop (clk)
1            21.411       7.830  scan flop (clk)
2            34.965       7.830  scan flop (clk)
3            48.573       7.830  scan flop (clk)
4            62.127       7.830  scan flop (clk)
5            75.681       8.370  scan flop (clk)
6             7.857      21.330  scan flop (clk)
7            21.411      21.330  scan flop (clk)
8            34.965      21.330  scan flop (clk)
9            48.573      21.330  scan flop (clk)
10           62.127      21.330  scan flop (clk)
11           75.681      21.870  scan flop (clk)
12            7.857      35.370  scan flop (clk)
13           21.411      35.370  scan flop (clk)
14           34.965      35.370  scan flop (clk)
15           48.573      35.370  scan flop (clk)
16           62.127      35.370  scan flop (clk)
17           75.681      35.370  scan flop (clk)
=======  ==========  ==========  ========================================

The clusters of the top are listed in the following table, from
``build/gemm_core_1200_spare/4_3_lock.spares`` of the same run, in um from
the core's origin.

=======  ==========  ==========  ========================================
Cluster  Center x    Center y    Flops (clock)
=======  ==========  ==========  ========================================
0            50.841      19.170  scan flop (hclk), reset flop (hclk)
1            84.051      19.170  scan flop (clk)
2            50.841      54.270  scan flop (clk), scan flop (hclk), reset flop (hclk)
3            84.051      54.270  scan flop (clk)
4            50.841      89.910  scan flop (clk), scan flop (hclk)
5            50.841     125.550  scan flop (clk), reset flop (clk)
6            84.051     125.550  scan flop (clk)
7           117.261     125.550  scan flop (clk)
8            17.685     196.830  scan flop (clk)
9            31.779     145.530  scan flop (clk), reset flop (clk)
10           28.647     363.150  scan flop (clk), reset flop (clk)
11           32.913     286.470  scan flop (clk)
12           22.005      73.170  scan flop (clk), scan flop (hclk)
13           22.005     103.950  scan flop (clk), scan flop (hclk), reset flop (clk)
14           22.005     163.890  reset flop (clk), scan flop (clk)
15           33.615     440.370  scan flop (clk)
16           33.615     401.490  scan flop (clk)
17           85.725     495.990  scan flop (clk)
18          110.565     490.050  scan flop (clk)
19           67.959     145.530  scan flop (clk), reset flop (clk)
20           73.845     202.770  scan flop (clk)
21           78.435     228.690  scan flop (clk)
22           78.921     260.550  scan flop (clk)
23           70.281     283.230  scan flop (clk)
24           73.845     311.310  scan flop (clk)
25           79.191     162.810  scan flop (clk)
26           24.111     469.530  scan flop (clk)
27           23.517     334.530  scan flop (clk), reset flop (clk)
28           58.725     417.690  scan flop (clk)
29           32.643     254.610  scan flop (clk)
30           63.693     108.270  scan flop (clk)
=======  ==========  ==========  ========================================

9.2 Metal-only changes
----------------------

A change after tape-out is written as a list of pin connections, one line
``connect INSTANCE PIN NET`` each, which moves the pin from its net, a tie
net for a spare input, to NET, made where it does not exist. The stage
``7_1_metal`` (``flow/common/metal.tcl``) applies the list to the final
database of its level, routes only the nets whose pins changed, fails if a
cell or fill cell changed its master, place or orient or if the router
leaves a violation, and times the result on extracted wires. A level of the
change takes the form of ``flow/gemm_tile_1200_spare_trial`` and
``signoff/gemm_tile_1200_spare_trial.toml``, whose frozen check holds the
base layers, ports, pins, pin order and outline against this build's
final DEF. The trials of run spare_trial inserted one spare buffer at each
level this way (``tests/cases``).

A multiplexer is built as OAI21(s, INV(a), NAND(b, s)), which gives b where
s is high. A new register takes the cluster's scan flop of its domain,
which stays on its chain, and its data input is moved off the tie. A spare
flop hangs on the clock net that most registers of its domain around it
use, gated or not, so a stage added beside them is gated as they are. A
handshake or address-phase stage that must clear at once takes the reset
flop, whose clear is then moved from the tie to the reset net of its
neighbours.

Recovery left a margin on every path whose cells it swapped: 92 ps in the
tile and 181 ps in the top at SS in the flow, which holds one LVT spare
gate at the level's reach behind an RVT x1 driver and the flow's largest
gap to sign-off (specification, section 12). Paths below the margin were left as built, so a change on them may
need a nearer cluster or a faster route.

9.3 Scan chains
---------------

The spare scan flops are on the chains, placed by location like any other
flop. The tile's four chains hold 692 flops each, 2,768 in all with the
18 spares, and return their input as it was. The top's chains are listed in the following
table (``build/gemm_core_1200_spare/4_1_chains.chains``, run spare_build).

=====  ======  ==========  ========  ====================================
Chain  Flops   Top flops   Inverted  Tile chains, in order
=====  ======  ==========  ========  ====================================
0      3,392   624         no        0.0, 1.0, 0.1, 1.1
1      3,393   625         yes       1.2, 0.2, 1.3, 0.3
2      3,392   624         no        2.0, 3.0, 2.1, 3.1
3      3,393   625         yes       3.2, 2.2, 3.3, 2.3
4      3,392   624         no        4.0, 5.0, 4.1, 5.1
5      3,393   625         yes       5.2, 4.2, 5.3, 4.3
6      3,392   624         no        6.0, 7.0, 6.1, 7.1
7      3,393   625         yes       7.2, 6.2, 7.3, 6.3
8      129     129         yes       none (fabric)
=====  ======  ==========  ========  ====================================

The reset flops stay off the chains, as the other flops with an
asynchronous clear do (section 8).

10 The metal-only change
========================

Release 1.4 is release 1.3's core changed in metal alone (specification,
section 13), so a chip that holds release 1.3 takes it with new metal and
via masks only. Its level is ``gemm_core_1200_metal``, and its tiles are
release 1.3's, whose views and GDS it uses unchanged. ``make metal-views``
writes its views into ``build/views-1.4``, with the same files as section
1, reads them back, and compares the core's abstract with release 1.3's.

10.1 What software sees
-----------------------

ID reads 0x0000030C, so a driver tells the releases apart by ID.VERSION:
0x01 for release 1.0, 0x02 for releases 1.1 to 1.3, 0x03 for release 1.4.
STATUS bit 3, ERROR, records every ERROR response on the AHB-Lite port
until software writes 1 to it or ``hresetn`` is asserted (Garret-GEMM
interface, section 3). It drives no interrupt, and a compute reset leaves
it. An access in error still changes no other state. Earlier releases read
the bit as 0, and a write of 1 to it has no effect there.

10.2 The boundary
-----------------

Nothing changes at the core's pins. Sign-off's frozen check held the
ports, pins, pin order, outline and base layers against release 1.3's
final core DEF, with no cell added, removed, moved or resized, and the
core's abstract of ``make metal-views`` equals release 1.3's byte for byte.
What differs is listed in the following table (run metal_signoff, on the
core of commit 5647672; the views' figures from ``make metal-views``).

==============================  ==========================  ==========================
Item                            Release 1.3                 Release 1.4
==============================  ==========================  ==========================
ID                              0x0000020C                  0x0000030C
STATUS bit 3                    reads 0                     ERROR
Loads of ``hresetn``'s net      five AHB-Lite flops and a   the same and ERROR's set
behind its input buffer         buffer                      pin
``hresetn``, worst arrival at   365.5 ps                    382.2 ps
a reset pin at SS
``hwdata[3]`` hold from the     21.5 ps                     20.9 ps
hclk pin at FF, own timing
``hwdata[3]`` hold from the     20.2 ps                     19.6 ps
hclk pin at FF, Liberty view
Flops off the chains            as section 9                the same and ERROR
Scan chains                     section 9.3                 unchanged
==============================  ==========================  ==========================

The lowest hold of an AHB-Lite input in the FF view is now ``hwdata[3]``'s
at 19.6 ps, 0.4 ps under the input stage's aim of 20 ps, on its path into
``pass_count_q[3]``. That path lost 0.6 ps against release 1.3, and its net
behind the hold delay cell is one that the change routed again. The new
path from ``hwdata[3]`` into ERROR has 37.1 ps from the pin in the core's
own timing.
ERROR's flop stays off the chains, so its stuck-at faults are left to
functional patterns, as for the other flops of its class.

10.3 Reset ports
----------------

The core's Liberty views keep their reset arcs, which read ``hresetn`` up
to 299.1 ps and ``rst_n`` up to 93.0 ps optimistic at SS against the
core's own timing, since the resets' bound ignores clock latency. The chip
must therefore time both reset ports from the core's netlist and SPEF, or
check them by hand against the figures in the following table. Each gives
the worst path from the port to a register's reset pin in func mode, with
the constraints' bound of one clk period (833 ps) less the pin's recovery
time as the required time, on the hand-off netlist and SPEF (``make
metal-reset-ports``, ``scripts/reset_ports.tcl``, run metal_signoff). The
worst path of both ports ends at ``u_result.res_valid``. The arrival counts
from the core's pin, so the chip's own delay from its reset source to the
pin must stay within the slack.

=======  =========  ===========  ============  ==========  ====================
Corner   Port       Arrival      Required      Slack       Slack in the view
=======  =========  ===========  ============  ==========  ====================
SS       rst_n      271.8 ps     855.2 ps      583.3 ps    676.3 ps
SS       hresetn    382.2 ps     855.2 ps      472.9 ps    772.1 ps
TT       rst_n      193.3 ps     851.5 ps      658.2 ps    726.9 ps
TT       hresetn    268.4 ps     851.5 ps      583.1 ps    797.6 ps
FF       rst_n      150.2 ps     845.7 ps      695.5 ps    750.9 ps
FF       hresetn    205.1 ps     845.7 ps      640.6 ps    812.4 ps
=======  =========  ===========  ============  ==========  ====================

10.4 Spares left
----------------

The change took twelve spares, six of cluster 0 (NOR2, NAND2, AOI21, XOR2,
XNOR2 and the hclk reset flop) and six of cluster 2 (NOR2, AOI21, OAI21,
XOR2 and both inverters), and left 373 spares, 1.57% of the top's logic
cells. Clusters 0 and 2 no longer hold a full set of gates, and the other
29 clusters of the top and every tile cluster are as in release 1.3 (make
metal-own-checks, spare check on release 1.3's map with the change list).
The register farthest from a full hclk cluster is now ``hresp_q``, at
60.6 um, and the AHB-Lite address-phase flops lie 38.0 to 44.0 um from
the only hclk reset flop left, cluster 2's, so six of them are beyond the
40 um of section 9. A later change near the AHB-Lite port finds a full
set of gates no nearer than cluster 1, about 56 um from ``hresp_q``, and a
full cluster with an hclk flop no nearer than 60.6 um.

10.5 Reach of a later change
----------------------------

A metal-only change on the net into a register's D pin has that pin's
setup slack to spend, and a register below its level's spare reserve
(76.0 ps in the tile, 136.1 ps in the top) cannot take one spare gate at
the level's reach there. ``make metal-reach`` counts them from sign-off's
extraction at SS, on release 1.3's tile and the changed core, and lists
them with their slack in the generated files ``doc/metal_reach_tile.txt``
and ``doc/metal_reach_core.txt``. The counts per unit are given in the
following table (run metal_signoff).

===================  =========  ===========================
Unit                 Registers  Below the spare reserve
===================  =========  ===========================
tile, u_pe           2,400      205
tile, others         368        0
top, u_result        416        132
top, u_drain         1,108      122
top, u_act_write     169        2
top, u_sequencer     82         2
top, u_control       182        1
top, others          3,199      0
===================  =========  ===========================

The tile's 205 are product and sum flops of the PE array, whose worst
reads 36.7 ps, and the top's are mostly result and drain registers on the
port and SRAM paths, whose worst reads 74.3 ps (``u_sequencer.final_next``).
A change there needs a nearer spare or a faster route than the reserve
allows for.
10.6 Release 1.7
----------------

Release 1.7 is release 1.4's core changed in metal alone once more
(specification, section 13), so a chip that holds release 1.3 or 1.4 takes
it with new metal and via masks only. It mends the data ports' ready and
the pass count (Garret-GEMM interface, section 2; specification, section
7). Its level is ``gemm_core_1200_metal_mend``, its tiles are release
1.3's, and ``make metal-mend-views`` writes its views into
``build/views-1.7`` and reads them back. The figures below are those of
run metal_mend, on the core of commit 436cc2a.

Software sees no new register: ID still reads 0x0000030C, so a driver
cannot tell release 1.7 from release 1.4 by ID. A data host sees ready
fall only at a transfer edge or a reset. Nothing changes at the core's
pins: the frozen check held ports, pins, pin order, outline and base
layers against release 1.4's final DEF, with no cell added, removed, moved
or resized, and the core's abstract equals release 1.3's byte for byte.
``act_valid`` and ``wgt_valid`` now also reach their ready flops through
spare gates; their least hold from the pin at FF is 15.1 ps
(``act_valid``) in the core's own timing on sign-off's extraction. The
clk spare scan flop of cluster 10 now holds ``pass_taken_q`` and stays on
chain 5, so chain lengths and order are those of section 9.3; scan
patterns made for release 1.4 capture a new value in that flop.

The reset ports, timed as in section 10.3 (``make metal-mend-reset-ports``),
are listed in the following table.

=======  =========  ===========  ============  ==========  ====================
Corner   Port       Arrival      Required      Slack       Slack in the view
=======  =========  ===========  ============  ==========  ====================
SS       rst_n      272.6 ps     855.1 ps      582.5 ps    676.4 ps    
SS       hresetn    383.0 ps     855.1 ps      472.1 ps    772.1 ps
TT       rst_n      193.9 ps     851.5 ps      657.6 ps    727.0 ps    
TT       hresetn    269.0 ps     851.5 ps      582.5 ps    797.6 ps
FF       rst_n      150.7 ps     845.8 ps      695.1 ps    750.9 ps    
FF       hresetn    205.6 ps     845.8 ps      640.2 ps    812.5 ps
=======  =========  ===========  ============  ==========  ====================

The change took 17 spares of clusters 2, 3, 4, 5, 9, 10 and 12 and left
356 spares, 1.48% of the top's logic cells. Cluster 13 is then the only
full cluster with an hclk flop, and ``hresp_q`` lies 91.4 um from it.

