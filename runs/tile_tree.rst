Tile clock tree latency
=======================

The tile's clock enters at mid-height of the west edge and reaches its
2,750 scan flops through six clock gates on two levels: the pipeline and
shadow gates at the clock pin, and the four row swap gates behind the
pipeline gate. The tree stage (``4_2_tree``) estimates clock wires on M5,
builds the tree from large buffers with at most 24 registers to a leaf and
20 ps of skew allowed, and reads the constraints again once the tree
stands, so that the port budgets count from its mean arrival. The target
is a latency of 150 to 230 ps from the clk pin to every flop, planned at
190 ps with the boundary registers balanced.

1 Run with RVT buffers
----------------------

Run tile_tree_rvt built the tree from BUFx16f and BUFx12f in RVT and was
taken through routing, fill and a whole sign-off run. The sign-off timer's
mean arrival at the registers was 224.8 ps at SS, inside the target but
35 ps above the plan, and with 5% late derate the latest flops came near
the 230 ps bound. The top's insertion delay, planned with 190 ps inside
the tile, would have grown by as much.

The layout tool's own figures had hidden this. Its tree report gave 245 to
256 ps on estimated wires, and its extraction after fill gave 157 to 209 ps
at SS with derates, about 40 ps under the sign-off timer's reading of the
same layout. Latency is therefore judged at sign-off only.

2 Fix
-----

The tree was built again from the same cells in LVT (run tile_route), and
the layout was taken through the same stages. The sign-off figures of both
runs are given in the following table. Latency is the sign-off timer's mean
arrival at the registers, and skew its largest skew between registers that
share a path.

==============  ======  ========  ========  ========  =========  =========  =========
Run             Tree    SS (ps)   TT (ps)   FF (ps)   Skew (ps)  WNS (ps)   Hold (ps)
==============  ======  ========  ========  ========  =========  =========  =========
tile_tree_rvt   RVT     224.8     161.3     125.8     11.9       33.9       7.1
tile_route      LVT     179.5     134.2     108.9     12.4       42.3       7.7
==============  ======  ========  ========  ========  =========  =========  =========

The LVT tree has 152 buffers, a depth of seven to eight cells, 3,925 um of
wire and a largest slew of 17 ps at a register at TT. Its port registers
lie within 6.3 ps of the mean at every corner, against the sign-off bound
of 47 ps.

Three other trees were tried at the tree stage alone and not routed. With
BUFx12f, BUFx8 and BUFx4f in RVT the estimate was 223 to 226 ps, and
leaves of 32 registers raised it by 16 ps. The same list in LVT deepened
the tree to nine cells.

3 Not checked
-------------

The latency of each single flop was not reported by the sign-off timer,
only the mean, the skew and the port registers' offsets. The top's spine
to the tile pins was not built in this run.
