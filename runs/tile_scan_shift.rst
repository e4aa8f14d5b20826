Tile scan shift
===============

The tile's 2,750 scan flops are stitched into four chains by the stage
``4_1_chains``, after detailed placement. Each chain takes a band of equal
flop count across the tile, runs east through the upper half of its band
and back west through the lower half, and so starts and ends near its scan
pins on the west edge. The scan flop of the kit has only a QN output, so a
chain of odd length inverts. The stage writes the following chain table.

=====  ============  =============  =====  ========  ========
Chain  Input         Output         Flops  Inverts   Wire um
=====  ============  =============  =====  ========  ========
0      scan_in[0]    scan_out[0]    687    yes       917.4
1      scan_in[1]    scan_out[1]    688    no        925.8
2      scan_in[2]    scan_out[2]    687    yes       905.7
3      scan_in[3]    scan_out[3]    688    no        932.9
=====  ============  =============  =====  ========  ========

The wire column is the sum of the Manhattan steps from the scan input pin
through the flops' centres, before routing.

1 Shift run
-----------

Run tile_scan_shift shifted a random pattern of the chain's length plus
256 bits into every chain of the final netlist (``6_final``, from run
tile_route) at 200 MHz with scan_en high, with the following command.

::

  make gemm_tile-scan-shift

All flops start unknown, so a chain's output stays unknown until its whole
length has been shifted, and the first known bit gives the length. Every
later bit must equal the bit shifted in that many edges before, inverted
where the table says so. All four chains passed.

::

  chain 0: length 687, inverted 1, first known output after edge 687, 0 bits wrong of 256
  chain 1: length 688, inverted 0, first known output after edge 688, 0 bits wrong of 256
  chain 2: length 687, inverted 1, first known output after edge 687, 0 bits wrong of 256
  chain 3: length 688, inverted 0, first known output after edge 688, 0 bits wrong of 256
  pass gemm_tile scan shift

2 Bad inputs
------------

The check was run twice on spoiled inputs, each made in a scratch copy
under build/gemm_tile/scan_bad, and failed both times with exit code 2
from make.

For tile_scan_shift_tie, the SI pin of ``g_row[1].g_col[6].u_pe.sum[9]``
was tied to 0 in a copy of the netlist, which cuts chain 2 there.

::

  make gemm_tile-scan-shift gemm_tile_SCAN_NETLIST=build/gemm_tile/scan_bad/6_final.v

  chain 2: length 687, inverted 1, first known output after edge 178, 105 bits wrong of 256
  BENCH FAIL: 1 of 4 chains

For tile_scan_shift_long, the chain table was copied with chain 1 given
689 flops, one more than it holds.

::

  make gemm_tile-scan-shift gemm_tile_SCAN_CHAINS=build/gemm_tile/scan_bad/long.chains

  chain 1: length 689, inverted 1, first known output after edge 688, 121 bits wrong of 256
  BENCH FAIL: 1 of 4 chains

3 Not checked
-------------

The run uses the kit's combinational models without delays, and models of
its own for the scan flops and clock gates, which take the new value after
the clock edge. Capture, and shift timing beyond the sign-off timer's hold
and setup checks in the shift mode, were not simulated.
