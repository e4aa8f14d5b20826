Tile views against flat timing
==============================

The top is signed off with each tile as a Liberty view, written by the
layout tool from the routed tile at one corner a session
(``make gemm_tile-views``) and copied to the top's run folder
(``make tile-views``). ``make model-compare`` holds those views to flat
timing of the top with all eight tiles read from their netlists and
parasitics. At every tile port, the slack through the port read with the
views may differ from the flat slack by at most 10 ps, for setup and hold,
at SS and FF, in func mode. There are 11,920 such slacks at each corner.

All runs below compared against the same flat port slacks, those that
``make flat-timing`` wrote from the routed tile (netlist 6_final.v) and the
routed top (DEF sha256 d1d3a6b4..., netlist 6_final.v), with parasitics
from ``scripts/write_spef.tcl``. Each view was written from the routed
tile database 6_final.odb.

1 Results
---------

Error is the view's slack less the flat slack at the worst port, and
"over" counts the slacks more than 10 ps apart.

==================  ===============================================  ===========  ======  ===========  ======
Run                 Views                                            SS (ps)      SS      FF (ps)      FF
                                                                     worst        over    worst        over
==================  ===============================================  ===========  ======  ===========  ======
model_error_base    as built: extraction not timed, aim at sign-off  +67.1        11,862  +35.3        5,042
model_error_aim     own extraction read back, aim at sign-off        -69.2        11,278  not run
model_error_plain   own extraction read back, plain tables           -27.0        49      -15.3        40
model_error_ports   as model_error_plain, with port slews and loads  -27.0        49      not run
model_error_spef    OpenROAD's extraction, plain tables              -24.3        48      -13.3        32
==================  ===============================================  ===========  ======  ===========  ======

model_error_spef is the flow's now, and ``make model-compare`` on its
views printed the SS and FF figures above. It fails, on the scan inputs
alone (section 3). With these views, the tile's whole sign-off run
(tile_signoff_views) and then the top's (core_signoff_views) both ended
SIGNOFF PASS, the top with the same setup slack (115.1 ps) and hold slack
(14.1 ps) as before.

2 Causes found
--------------

The worst ports of model_error_base were scan_out[3] and scan_in[3], where
the views were up to 67 ps off in both directions. The views sessions
were traced on the slowest path from clk to scan_out[3] (model_error_base,
model_error_aim and model_error_plain, each session's own path report at
SS). Two faults of the views stage were found.

* The views script extracted the tile's wires, but the layout tool hands
  an extraction to its timer only once its SPEF is read back. The views
  were therefore written on pins alone. The clk pin had 2.26 fF, the clock
  reached the launching flop after 155.9 ps instead of 186.9 ps, and the
  flop drove 1.6 fF instead of 4.9 fF. The path took 297.3 ps, against
  371.6 ps on the routed wires.
* The routed database keeps the layout tool's aim at sign-off, with a late
  share of 0.94 and a coupling factor of 2 on top of the derates. These
  went into every arc of the views, whereas the top and flat timing read
  plain tables. With the wires read back and the aim left on
  (model_error_aim), the same path took 399.6 ps, and the error changed
  sign.

With the wires read back and plain tables (model_error_plain), only 49
slacks stayed over. The worst port other than a scan input was
u_tile7/psum_out[123] at -10.3 ps, for setup, where the tile's output
buffer drives 10.8 fF of the top's wire. Read with that view, the port
switched at 587.5 ps, where flat timing had the buffer's output at
578.2 ps. The views were then written on that
extraction, which the flat run reads as well (model_error_spef), and every
port other than the scan inputs came within 5 ps at both corners.

The setup and hold tables of the layout tool's views are indexed by the
clock's and the data's transition, up to 320 ps, so a slow input such as
u_tile4/act_code[2] (a 124 ps slew at the top) is looked up at its own
slew. With model_error_spef every act_code port came within 5 ps. Input
transitions (20 ps on clk, 40 ps on the other inputs) in the views'
constraints, in place of the driving cell that they leave out, wrote a
view identical to that of model_error_plain byte for byte, and so did an
output load of 0 in place of 5 fF (model_error_ports, two sessions). The
tables do not depend on them, and a tighter slew on the top's nets into
the tiles was therefore not tried.

3 Open
------

The 48 slacks still over at SS and 32 at FF all lie on scan_in[1],
scan_in[2] and scan_in[3] of every tile. The top stitches the four chains
of a tile in turn, so u_tile2/scan_out[2] drives u_tile2/scan_in[3] with
nothing between them, and the path leaves the tile and enters it again.
Flat timing removes the clock reconvergence pessimism of the clock path
that launch and capture share down into the tile (55.3 ps at SS on
u_tile2/scan_in[3]). A Liberty view can only share the path up to its clk
pin (31.2 ps). The views are therefore about 24 ps pessimistic there at
SS, for setup and hold alike, and 13.3 ps at FF. The error is on the safe side,
but above the 10 ps target.

No setting of the views removes it. A scan flop of the top between two
tile chains would end every path at a port of the tile, where the views
match flat timing. That changes the top's chains and needs the top's
flow and whole sign-off again, and was not tried.

The placed views that the top takes before the tile is routed
(``flow/gemm_core/tile_views.tcl``) were not changed.
