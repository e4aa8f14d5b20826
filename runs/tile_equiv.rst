Tile equivalence after global placement
=======================================

The tile's netlist at the end of global placement (``3_3_timing``, COLS =
12) was proved equal to its RTL with the following command, on four
threads.

::

  make gemm_tile-equiv

The netlist holds 2,750 scan flops and six clock gates. The scan chains
are not stitched yet, so each scan input is tied low by a cell of its own.
The comparison held ``scan_en`` at 0 and left out the scan outputs. It
compared the 384 data outputs and the inputs of every flop and clock gate.
The checker's own lines of both runs are kept with the tool notes under
tools/.

1 Results
---------

==============  ==========================================  ============  =============
Run             Netlist                                     Checker exit  Wall time (s)
==============  ==========================================  ============  =============
tile_equiv      ``3_3_timing`` as placed                    0             2.1
tile_equiv_bad  ``3_3_timing`` with one NAND2 made a NOR2   1             14.6
==============  ==========================================  ============  =============

The times cover the whole target, from writing the netlist to the verdict.
The proof of tile_equiv took 1.7 s of them.

2 Bad input
-----------

For tile_equiv_bad, the instance ``g_row[2].g_col[7].u_pe._241_`` was
changed from NAND2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_R in a copy of the
placed database, under build/tile_equiv/bad_make with the synthesis stages
beside it. The same target was then run on that folder, and make was told
with ``-o`` not to rebuild the copy.

::

  make -o build/tile_equiv/bad_make/3_3_timing.odb gemm_tile-equiv \
      gemm_tile_DIR=build/tile_equiv/bad_make

The check found the netlist not equal, first at ``psum_out[180]`` (column
7), with 1,219 points differing in all, and make ended with exit code 2.
The same swap, made in the text of a copy of the written netlist and
checked with the target's job, also ended with exit code 1, in 14.3 s.
