==================================
Garret-GEMM chip integration notes
==================================

1 Hand-off views
================

The core is delivered as one hard macro, ``gemm_core``, which contains eight
instances of the hardened tile ``gemm_tile``. Both levels are handed off,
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
M6 straps. It closes M1 to M7 over the whole outline, the 30 x 30 um
keep-out at the northwest corner among it. The SRAMs stand in the core's
GDS as empty cells, since the kit has no layout of them.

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
reset ports with more slack, by up to 236.8 ps on ``hresetn`` at SS,
because their bound ignores clock latency, which a Liberty check cannot
express. The paths from ``rst_n`` and ``hresetn`` must therefore be timed
from the netlist and SPEF. At every other port the view lay between
19.1 ps pessimistic and 1.9 ps optimistic against the core's own timing
(run views_handoff).

Each view was read back once. Both abstracts matched their DEF in every
pin, layer and shape and in the outline, and the Liberty views matched the
abstracts' pins. The GDS matched the DEF's die, with the tile's own layout
in all eight places. The netlists linked, the flat netlist held the same
139,822 cells as the hierarchical one, the parasitics annotated the
netlists, and the SDC files read without a warning. The read-back is
described in the record "Hand-off views and their read-back".

2 Clocks and resets at the boundary
===================================

The core takes two clocks with no phase relation, and the chip may run them
from any sources. The clock requirements are listed in the following table.

=======  =====  ==============  ===========  ==============================================
Clock    Side   Period (func)   Test modes   Ports timed against it
=======  =====  ==============  ===========  ==============================================
clk      west   941 ps          5.0 ns       act_*, wgt_*, res_*, scan chains 0 to 7
hclk     south  2.0 ns          5.0 ns       AHB-Lite, irq, scan chain 8
=======  =====  ==============  ===========  ==============================================

Port budgets count from the mean clock arrival at the core's port registers,
and the uncertainty is 28 ps for setup and 8 ps for hold. The data ports take
380 ps of input and output delay against ``clk`` and the AHB-Lite ports and
``irq`` take 1.0 ns against ``hclk``. In the capture and shift modes every
port takes 40% of the 5.0 ns period. The core's clock insertion delay is at
most 595 ps, which the chip's clock tree balances against its own registers
on these ports.

``rst_n`` and ``hresetn`` are active low and may be asserted asynchronously
and in either order, and each must be held low for at least 16 hclk cycles
(32 ns). ``hresetn`` must be released synchronously to ``hclk``, within
1.0 ns after a rising edge, as an AHB-Lite system releases HRESETn.
``rst_n`` may be released at any time and needs no synchronizing in the
chip. A fabric reset also resets the compute side. In test mode the reset
pins drive the internal resets directly, so the tester holds them high
except where it resets the core on purpose. ``test_mode`` is static.

``irq`` is a level on ``hclk``. The AHB-Lite port decodes ``haddr[7:0]``, so
the chip's decoder selects the core's 256-byte window with ``hsel``.

3 Outline and pins
==================

The core die measures 168.1 x 499.8 um at placement (run core_place), three
times as tall as wide, against 190 x 570 um planned. The port sides are
listed in the following table.

=====  ==============================================================================
Side   Ports
=====  ==============================================================================
west   res_* (north part), act_*, clk and rst_n (middle), wgt_* (south part)
south  hclk, hresetn, AHB-Lite, irq, test_mode, scan_en, scan_in, scan_out
=====  ==============================================================================

A 30 x 30 um keep-out at the core's northwest corner is reserved for the
chip's thermal monitor. The core places nothing there and blocks M1 to M5
over it, and crosses it only on M6 and M7.

The core routes signals on M1 to M7. Its power grid has M6 and M7 straps over
the whole core, and the M7 straps are its supply pins (VDD and VSS). The chip
grid connects to them from above.

4 IR drop
=========

The static IR drop limit is 3% of each rail, shared as 1% inside the tile and
2% in the core's top level, measured from the core's supply pins. The chip's
own grid drop adds to this, so the chip's budget for each rail must leave the
core its 3%. In the core's analysis each 256x128 SRAM draws 6 mW and each
256x64 SRAM 3 mW, and each tile draws the power of its own workload run.

5 Scan
======

The core has nine scan chains, which never mix the two clocks. Chains 0 to 7
(``scan_in[7:0]``, ``scan_out[7:0]``) are clocked by ``clk`` and each links
four tile chains with a share of the top's compute flops. Chain 8
(``scan_in[8]``, ``scan_out[8]``) is clocked by ``hclk`` and holds the fabric
flops. The chains are stitched after placement, so their lengths are known
only from the routed netlist. The modes are listed in the following table.

=========  =============================  ==============================
Mode       Case analysis                  Periods
=========  =============================  ==============================
func       test_mode = 0, scan_en = 0     clk 0.941 ns, hclk 2.0 ns
capture    test_mode = 1, scan_en = 0     clk and hclk 5.0 ns
shift      test_mode = 1, scan_en = 1     clk and hclk 5.0 ns (200 MHz)
=========  =============================  ==============================

The reset synchronizers, the AHB-Lite address-phase and HREADYOUT flops and
the data-port ready and valid output flops are not on the chains.

6 Status
========

None of the hand-off views has been built yet. Both levels have been taken
through detailed placement, and the core's outline above is the one measured
there. The tile's abstract and its Liberty views at SS, TT and FF are written
from its placed database for the core's own build (``make tile-views``), not
from a routed tile. The Makefile produces the hand-off views once the layout
flow of each level reaches the stage that writes them. Until then every
other size and figure in these notes is the planned value of the
Garret-GEMM core specification.
