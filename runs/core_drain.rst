Drain path and placement steps on a first top netlist
=====================================================

Before the top RTL and constraints were complete, a first netlist of the
top was placed to choose the placement steps. It was synthesized from the
RTL of that hour, around a tile view written from a quick placement of the
first tile netlist (79.3 x 40.7 um), with constraints that held the clocks,
uncertainty and port delays only, without derates. The figures below are
therefore not comparable with those of the committed flow, which
core_place records, but the causes they showed hold for it.

1 Paths
-------

Every run failed on the drain's add cycle, from the input register
``u_drain.sum_q`` at the north end of the tile column through the 32-bit
adders to the write register ``u_drain.write_data``.

::

  u_drain.write_data[254]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  826.29 1405.02 -578.73 (VIOLATED)

Three causes were found in turn.

* The scan swap replaces every flop by a new instance, which belongs to no
  region. With the swap after the floorplan, the regions held nothing, and
  the input register stood about 50 um below the end of the column.
* Repair buffers placed before a timing-driven pass, or by the placer's own
  repair during it, were left along old routes. One sum bit ran from the
  head of the column down 170 um and back up through 18 buffers.
* With the whole channel between the accumulator columns as the drain's
  region, the adders sat beside their own SRAM rows, so the sums of the
  lowest row crossed about 300 um in the add cycle.

2 Fix
-----

The scan swap became the first stage. Global placement became timing
driven from the start, without its own repair, and repair_design and
repair_timing followed it. The drain's read register, adders and write
register were held in the part of the channel beside the northern SRAM
pair (``floorplan(drain_rows)`` of 1), so the add cycle stays short and the
SRAM read and write data cross the channel in cycles of their own. The
SRAM's read data arrives 218 ps after the clock, which leaves the read
cycle most of its period for the wire.

The runs are listed in the following table.

===================  ============================================  =========  ===========
Run                  Change                                        WNS (ps)   TNS (ps)
===================  ============================================  =========  ===========
core_proto_order     scan swap after the floorplan                 -578.7     -19,813.0
core_proto_scan      scan swap first, placement by wire length     -1,907.5   -167,295.5
core_proto_td        timing-driven placement with its own repair   -1,107.6   -123,151.7
core_proto_norepair  timing-driven placement, repair_design after  -451.4     -59,254.9
core_proto_repair    repair_timing added                           -248.0     -18,984.1
core_proto_rows      drain datapath beside the northern SRAMs      -138.0     -1,371.9
===================  ============================================  =========  ===========

3 Not checked
-------------

These runs had no derates and a tile view of another size, and were not
timed in other modes or corners.
