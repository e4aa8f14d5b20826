Top placement
=============

The top was taken through detailed placement with the committed flow
(``make gemm_core-place``) and timed at SS in func mode with ideal clocks,
5% derates, 10% on the SRAMs, 28 ps of setup uncertainty, the tile's SS
view from its placed database and the kit's SRAM views. The layout tool's
sign-off aim was on. The die is 168.1 x 499.8 um and the core
165.9 x 497.6 um, at 53.0% with the tile and SRAM outlines. The planned
190 x 570 um rested on a tile of 103 x 51 um, and the tile now measures
83.5 x 42.9 um.

1 Paths
-------

The first run, core_fence, kept the regions of the drain and its input
register through detailed placement. It missed setup on 26 ends of the
drain's add cycle.

::

  u_drain.write_data[216]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  870.97  978.60 -107.63 (VIOLATED)
  u_drain.write_data[223]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  871.04  972.45 -101.41 (VIOLATED)
  u_drain.write_data[218]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  871.06  972.16 -101.10 (VIOLATED)

On the worst path the sum bit took 775 ps to reach the adders, through a
buffer that repair had put at (24.2, 453.7) um in the channel and that
detailed placement had moved to (83.4, 489.2) um. Repair buffers join no
group, and legalization keeps cells of no group out of a region, so each
buffer that repair put in the channel was pushed out of it. The adders
themselves took 200 ps.

2 Fix
-----

The regions now guide global placement only and are removed before
repair, so legalization leaves the buffers where repair put them
(core_guide). The skew feeder then got a region of its own, a 12 um strip
along the west side of the tile column, so that each tile's delay line
ends beside that tile (core_feeder). Last, the west port bands had been
computed from every instance named like an SRAM wrapper, the wrapper's
unplaced enable gate included, which put all activation and weight ports
at the south end of the edge. With the bands taken from the macros alone
they stand beside the accumulator and activation SRAMs (core_place).

The runs are listed in the following table.

=============  =========  ========  =========  ========  =========
Run            WNS (ps)   TNS (ps)  Hold (ps)  Cells     Area um2
=============  =========  ========  =========  ========  =========
core_fence     -107.6     -1,185.0  -11.8      22,240    3,228.3
core_guide     8.6        0.0       -11.8      22,245    3,229.0
core_feeder    10.0       0.0       -11.4      22,177    3,219.3
core_place     25.3       0.0       -10.8      21,637    3,153.1
=============  =========  ========  =========  ========  =========

The cell counts include 5,221 taps and endcaps. The worst path of
core_place runs in the sequencer, from ``next_pass[0]`` through a chain of
ten OR gates of the pass count comparison to ``final_next``, with 25.3 ps to
spare. Global placement ended at an overflow of 0.0937, and detailed
placement reports 54.4% of the core filled with cells and macros. The
picture doc/images/gemm_core_placed.png (``make gemm_core-image``) shows
this run.

3 Not checked
-------------

Hold was not repaired and reads -10.8 ps with ideal clocks. The capture
and shift modes, the FF corner, the clock tree, routing and the IR drop of
the grid were not run. The flow checks (``make gemm_core-checks``) fail on
one line, a warning that the tied psum_in pins of u_tile0 may hide gates
that switch together inside the tile's model, which check_setup prints and
the checks count. The floorplan check passes on the floorplan and on the
database of global placement.
