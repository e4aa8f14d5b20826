Tile placement and its Vt mix
=============================

The tile was taken through detailed placement at COLS = 12 and timed at SS
in func mode with ideal clocks, scan flops, clock gates, 5% derates and
28 ps of uncertainty. Run tile_rvt had RVT cells alone, tile_place (the
committed settings) RVT and LVT, and tile_noaim the same as tile_place
without the layout tool's sign-off aim.

1 Paths
-------

With RVT alone the setup misses were all inside the PEs, from the active
weight through the 4 x 4 multiply and the shift into the product register.

::

  g_row[2].g_col[2].u_pe.product[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  870.98  883.83  -12.85 (VIOLATED)
  g_row[3].g_col[8].u_pe.product[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  871.02  881.36  -10.34 (VIOLATED)
  g_row[2].g_col[2].u_pe.product[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   871.52  880.22   -8.70 (VIOLATED)

The worst path starts at weight_mantissa[3] (140 ps clock to output at a
fanout of 4), runs through eight full adders of the multiply and four
AO22/AO32 stages of the shift, and arrives at 883.8 ps against 871.0. No
wire or cell on it is out of proportion, so the path is the logic depth of
the PE at RVT speed, with no RTL fault. The ports had over 200 ps to spare.

2 Fix
-----

LVT was added to the synthesis and layout libraries. Synthesis then placed
LVT cells on the late cones of the PEs, and the product and sum paths met
with 28.5 ps to spare. SLVT was not needed, which leaves the whole 32%
share for later stages.

=============  ==========  =========  =========  =====  ==========
Run            WNS (ps)    TNS (ps)   Cells      LVT    Area um2
=============  ==========  =========  =========  =====  ==========
tile_rvt       -12.8       -40.0      15,443     0%     2,138.6
tile_place     28.5        0.0        14,601     19.9%  2,072.9
tile_noaim     39.3        0.0        14,658     19.1%  2,073.6
=============  ==========  =========  =========  =====  ==========

The cell counts include one tie cell on each scan input (2,750), which
repair gives every scan flop until the chains are stitched. tile_noaim
reads 10.8 ps better on the same kind of netlist, because the sign-off aim
adds the margins that the sign-off timer will find. The aim stays on.

3 Not checked
-------------

Hold was not repaired, and at SS with ideal clocks it reads -22.4 ps on
the north register, from the -16 ps minimum input delay of psum_in. The
capture and shift modes, the FF corner and routed parasitics were not
timed.
