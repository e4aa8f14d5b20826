Trial of the 1200 MHz grade
===========================

Both grade levels were built from release 1.1's RTL at 833 ps with SLVT
cells allowed, in the released outlines, first through placement and then
to the routed layout, with the scripts and settings of commit bb3c2cd and
the layout tool at 8 threads. The commands were the following.

::

  make gemm_tile_1200-place gemm_tile_1200-paths
  make grade-gemm_tile-final grade-gemm_tile-views
  make gemm_core_1200-place gemm_core_1200-paths
  make grade-gemm_core-final

The tile took 38 s to its final database and the core 2 minutes from its
synthesis. Each level's path report (``LEVEL-paths``) times the placed
database on estimated wires with ideal clocks, as the stage does, and gives
the worst setup path of each class at SS in func mode.

1 Flow figures
--------------

The stage summaries are listed in the following table. Setup and hold are
the worst slacks of the stage's own timing; up to the global route it reads
the Liberty tables with no margin beyond the constraints, and the ECO stage
reads extracted wires as sign-off does. (a) marks figures taken without
the tile and SRAM views, as the next paragraph says.

==============  ==========  ===========  ==========  ========  ========
Level           Stage       Setup (ps)   Hold (ps)   Cells     SLVT
==============  ==========  ===========  ==========  ========  ========
gemm_tile_1200  3_3_timing  62.1         (no tree)   14,783    14.0%
gemm_tile_1200  3_4_detail  35.8         (no tree)   14,783    14.0%
gemm_tile_1200  4_2_tree    27.7         5.5         14,161    9.2%
gemm_tile_1200  5_1_groute  22.3         4.9         14,161    9.2%
gemm_tile_1200  5_3_eco     31.4         5.7         14,161    9.2%
gemm_core_1200  3_3_detail  62.0         (no tree)   21,177    4.6%
gemm_core_1200  4_2_tree    49.6         4.9         17,192    5.6%
gemm_core_1200  5_1_groute  36.9         9.5         18,524    9.8%
gemm_core_1200  5_3_eco     35.8 (a)     12.1 (a)    18,524    9.8%
==============  ==========  ===========  ==========  ========  ========

The core's ECO figure of this run is not a sign-off reading: the ECO stage
looked for a corners script beside the grade's settings, found none, and
timed the core without the tile and SRAM views. Commit cc4d99f has it read
the base level's script; the same stage then read 31.8 ps setup at SS and
11.5 ps hold at FF (run grade_signoff).

The grade tile's synthesis holds 11,673 cells and 1,716.6 um2, against
11,546 cells and 1,723.5 um2 at 941 ps, and with its scan flops fills
57.8% of release 1.0's tile core at the floorplan (release 1.0: 58.0%). The
core's floorplan reads 53.1%. Detailed routing ended with no violation at
either level.

2 Paths by class
----------------

The worst path of each class on the placed databases is listed in the
following tables (setup slack at SS, ps).

===================================  =======  =======================================================
Tile class                           Slack    Worst path
===================================  =======  =======================================================
PE multiply and shift into product   83.5     decoder odd_mantissa[0] to g_row[1].g_col[4] product[14]
PE product into sum                  35.8     g_row[2].g_col[6] product[14] to sum[23]
pair decoder                         372.8    code_held[0] to odd_mantissa_early[1]
west inputs (act_code, act_first)    381.5    act_code[6] to the decoder's code_held[6]
array_en, wgt_shift to clock gates   364.0    wgt_shift to u_shadow_gate's enable
north inputs                         333.1    wgt_in[94] to g_row[1].g_col[11] shadow[2]
south outputs                        230.4    g_row[2].g_col[0] shadow[0] to wgt_out[0]
===================================  =======  =======================================================

===================================  =======  =======================================================
Core class                           Slack    Worst path
===================================  =======  =======================================================
res_ready to u_result.outstanding    79.4     res_ready to outstanding[1]
reset bound (hresetn)                62.0     hresetn to u_result.res_valid's clear
drain read-add-write                 63.1     sum_q[24] to write_data[63]
tile inputs                          109.7    u_weight_loader.wgt_shift to u_tile7/wgt_shift
weight loader                        113.3    compute reset synchronizer to load_last
data outputs                         117.3    u_result.res_data[8] to res_data[8]
SRAM inputs                          154.6    compute reset synchronizer to u_acc_a0 ce_in
SRAM outputs                         155.8    u_acc_a2 rd_out[110] to u_result.res_data[110]
activation and weight inputs         197.8    wgt_valid to u_weight_loader.in_valid
skew feeder                          241.5    fetch_valid to code_q[12]
tile outputs                         463.4    u_tile2/wgt_out[33] to u_tile3/wgt_in[33]
DONE and START crossings             630.7    done_toggle_q to the done synchronizer (bound 833)
pass count crossing                  683.7    pass_gray_q[1] to its synchronizer (bound 833)
===================================  =======  =======================================================

3 Causes and planned fixes
--------------------------

Synthesis at 833 ps, given the SLVT library beside RVT and LVT, restructures
the PE's product adder and puts SLVT on the product and sum cones, 14.0% of
the tile's cells at placement, and the repair after the tree gives back
part of it (9.2%). The tile's worst class is the product-into-sum adder,
a 24-bit carry chain of full adders that ripples through the carry outputs,
as at 941 ps. It is met with 35.8 ps at placement and 31.4 ps on extracted
wires, so no RTL change is needed and none is planned.

At the core the worst classes are the res_ready tree (Q1 of the design
review), whose 425 ps inside holds with 79.4 ps before the tree, the reset
bound of hresetn to the port valid flops, and the drain's read-add-write
into the write register. All three are met at every stage. The SRAM, port,
crossing and feeder classes have more than 100 ps. SLVT stays under 10% at
both levels, against the limit of 32%.

The plan per class is therefore the implementation alone: SLVT where
synthesis and repair choose it, and the released floorplan, regions and
clock spine. No class needs an RTL change, so releases 1.0 and 1.1 stay as
they are and no patch is made. Whether the flow's figures hold is decided
by sign-off (runs grade_signoff).

Not run here: hold at FF per class (the placed databases have no tree),
the capture and shift modes, and any sign-off check.
