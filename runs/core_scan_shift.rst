Top scan chains and shift
=========================

The top's chain stage (``4_1_chains``) stitches its 4,985 scan flops and
the 32 tile chains into nine chains, after detailed placement. Each flop's
clock domain is traced from its clock pin back to the clk or hclk port.
The 4,931 compute flops are cut into eight bands of equal count from south
to north, so that band t lies near u_tile<t>, and chain t snakes through its
band from west to east and then runs through the four chains of u_tile<t>
in turn. Chain 8 takes the 54 fabric flops. The flops with an asynchronous
set or reset are no scan flops and stay out.

The scan ports are timed in every mode at 40% of the period, so a port
path that crossed the die missed 941 ps by up to 598 ps in a first try.
Each compute chain therefore begins and ends at the compute flop nearest to
its scan ports on the south edge, and the long way to its band and back
runs between flops, with a whole period. A synchronizer's first stage is
followed by its own second stage in its chain, so that in shift mode it
drives nothing else and never ends a chain. scan_en gets a tree of its own
of 174 BUFx6f with at most 32 loads each, since it is constant in every mode
and repair leaves it alone. The stage writes the following chain table for
run core_route.

=====  =====  ========  ==========  ==========  =====
Chain  Flops  Inverts   Top flops   Tile chns   Wire
=====  =====  ========  ==========  ==========  =====
0      3,366  no        616         4           1,862
1      3,366  no        616         4           1,603
2      3,367  yes       617         4           1,674
3      3,366  no        616         4           1,836
4      3,366  no        616         4           1,803
5      3,367  yes       617         4           2,138
6      3,366  no        616         4           1,991
7      3,367  yes       617         4           2,360
8      54     no        54          0           287
=====  =====  ========  ==========  ==========  =====

Flops count the tiles' 2,750, from the tile's own chain table. The wire
column is the sum of the Manhattan steps in um between the chain's pins and
flops before routing.

1 Shift run
-----------

Run core_scan_shift shifted a random pattern of each chain's length plus
256 bits through every chain of the final netlist at 200 MHz, with clk and
hclk in step, scan_en and test_mode high and both resets released. The
bench takes the routed tile's netlist for the tiles and the project's SRAM
models, with the following command.

::

  make gemm_core-scan-shift

Every chain showed its first known bit after exactly its length and no
wrong bit.

::

  chain 0: length 3366, inverted 0, first known output after edge 3366, 0 bits wrong of 256
  chain 7: length 3367, inverted 1, first known output after edge 3367, 0 bits wrong of 256
  chain 8: length 54, inverted 0, first known output after edge 54, 0 bits wrong of 256
  pass gemm_core scan shift

2 Bench on a bad input
----------------------

Run core_scan_shift_short gave the bench a chain table in which chain 3 was
one flop short, and the target failed.

::

  BENCH FAIL: 1 of 9 chains
  FAIL gemm_core scan shift (log build/gemm_core/scan_bad/scan_shift.log)

3 Not checked
-------------

The shift was simulated without cell delays. Capture through the chains
and the tiles' own chains under the top's clock tree were not simulated.
