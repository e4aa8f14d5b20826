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

3 Scan ports
------------

The 48 slacks still over at SS and 32 at FF with model_error_spef all lay
on scan_in[1], scan_in[2] and scan_in[3] of every tile. The top stitched
the four chains of a tile in turn, so u_tile2/scan_out[2] drove
u_tile2/scan_in[3] with nothing between them, and the path left the tile
and entered it again. Flat timing removes the clock reconvergence
pessimism of the clock path that launch and capture share down into the
tile (55.3 ps at SS on u_tile2/scan_in[3]). A Liberty view can only share
the path up to its clk pin (31.2 ps). The views were therefore about 24 ps
pessimistic there at SS, for setup and hold alike, and 13.3 ps at FF. No
setting of the views removes it.

Run model_error_pairs restitched the top's compute chains so that no top
wire leaves a tile and enters it again. Chain 2i runs through tile chains
0 and 1 of tiles 2i and 2i+1 in turn, and chain 2i+1 through chains 2 and
3 the other way round (``flow/gemm_core/chains.tcl``). Every chain keeps
its length (3,366 or 3,367 flops, 54 in the fabric chain), and every chain
of the routed core shifts in simulation (``make gemm_core-scan-shift``, 0
bits wrong of 256 on each). The tile's scan_in took the abutment's hold
budget of -16 ps (Port Budgets, section 2.3), and the tile and top were
laid out again from synthesis.

``make model-compare`` now compares in func, capture and shift mode at SS,
TT and FF. Its lines on the rechained layouts were:

.. code-block:: text

   tile views in func at SS against flat timing: 1.9 ps at most (at most 10 ps), 0 of 11968 slacks over, 0 unmatched, 0 timed by the view alone in shift
   tile views in func at TT against flat timing: 1.2 ps at most (at most 10 ps), 0 of 11968 slacks over, 0 unmatched, 0 timed by the view alone in shift
   tile views in func at FF against flat timing: 0.8 ps at most (at most 10 ps), 0 of 11968 slacks over, 0 unmatched, 0 timed by the view alone in shift
   tile views in shift at SS against flat timing: 0.1 ps at most (at most 10 ps), 0 of 32 slacks over, 0 unmatched, 11656 timed by the view alone in shift

Capture mode gave the func figures at each corner. In shift mode flat
timing leaves every tile port untimed but array_en and wgt_shift. The
functional ports drop out because scan_en selects each flop's scan input,
and the scan ports because the timer passes no edge through a clock gate
whose test enable is held at 1, and every tile flop is behind one. The
check counts those slacks apart instead of failing on them. The arcs that
the view gives them are those of func mode, which the func and capture
comparisons cover at every port. The first run of the mode loop failed on
exactly these ports (11,656 slacks "timed only by the view" in shift at SS
and TT) before the check was changed.

=====================  ===========  ======  ===========  ======  ===========  ======
Run                    SS (ps)      SS      TT (ps)      TT      FF (ps)      FF
                       worst        over    worst        over    worst        over
=====================  ===========  ======  ===========  ======  ===========  ======
model_error_spef       -24.3        48      not run              -13.3        32
model_error_pairs      -1.9         0       -1.2         0       -0.8         0
=====================  ===========  ======  ===========  ======  ===========  ======

The pending row model_error was removed with this run.

The placed views that the top takes before the tile is routed
(``flow/gemm_core/tile_views.tcl``) were not changed.
