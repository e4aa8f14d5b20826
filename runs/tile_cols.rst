Tile cell count by COLS
=======================

The tile was synthesized at the RTL default of COLS = 12 and at its
neighbours, with the parameter given on the synthesis command alone, so
the RTL and the default build stay at 12. The commands were the following.

::

  make gemm_tile-synth
  make gemm_tile-synth PARAMS=COLS=11
  make gemm_tile-synth PARAMS=COLS=13
  make gemm_tile-synth PARAMS=COLS=14

The counts are those of the synthesized netlist at SS, before the scan
swap and layout, as the following table gives them. The clock figure is
synthesis's own estimate of the layout.

=====  ======  =========  =========  ==========
COLS   Cells   Registers  Area um2   Clock (ps)
=====  ======  =========  =========  ==========
11     10,630  2,526      1,586.0    -8
12     11,546  2,750      1,723.5    -9
13     12,525  2,974      1,868.1    -6
14     13,643  3,198      2,009.6    -10
=====  ======  =========  =========  ==========

At COLS = 12 the 48 PEs hold 10,524 cells (about 219 each, 50 of them
flops), the two pair decoders 128 and the tile's own north register and
buffers 886. Every further column adds about 1,000 cells.

The planned 24,000 cells lie beyond the allowed range of 8 to 14 columns,
where 14 comes nearest at 13,643, 43% short. About 24 columns would reach
the plan. Only COLS from 9 to 12 keeps ten SRAMs, so 14 would go on the
pending list with these counts. COLS stays at 12 until it is decided.

Both candidates were also taken through detailed placement with the same
settings (``make gemm_tile-place`` with and without ``PARAMS=COLS=14``),
as the following table shows.

=====  =================  ==============  ========  ===========
COLS   Run                Die (um)        WNS (ps)  Utilization
=====  =================  ==============  ========  ===========
12     tile_place         83.538 x 42.93  28.5      58.0%
14     tile_cols14_place  90.018 x 46.17  7.2       58.1%
=====  =================  ==============  ========  ===========

Utilization is that of the floorplan, with the scan flops in place.

Not checked here: the counts after layout. The scan swap adds no cell, but
until the chains are stitched the layout gives each scan input a tie cell
of its own (2,750 at COLS = 12), and repair adds buffers.
