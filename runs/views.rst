Hand-off views and their read-back
==================================

``make views`` (``flow/views.mk``) writes the hand-off views of the tile and
the core into ``build/views/gemm_tile`` and ``build/views/gemm_core``, and
then runs ``make views-readback``, which reads every view back and fails on
a mismatch. Run views_handoff was ``make BUILD=<copy of the build>
THREADS=4 views`` on an empty hand-off folder. It took 2 min 11 s and ended
with exit code 0.

1 Inputs
--------

The views were made from the routed layouts that both levels' whole
sign-off runs had passed, the tile's DEF with sha256 da7b3aeb... and the
top's with d1d3a6b4.... The tile's LEF and Liberty views are the flow's
own (``make gemm_tile-views``), byte for byte the copies that the top was
built and signed off with in ``build/gemm_core/tile_views``.

The stage keys name the build folder's path, and the tile's keys predate a
hook added since, so make would have started both flows again in the copy.
``make views`` therefore reads the final databases as the flow left them
and never starts the flow, as the own checks do. The levels' gds, netlist
and view targets come first in ``make signoff``.

2 Views written
---------------

The views were written by the tools in the following table. Every Liberty
view was written in a session with one corner, from constraints without
set_driving_cell, and every constraint file in a session with SS, TT and
FF loaded, so that its reference register serves all three.

=========  ===========================================  ======================================================
Level      View                                         Written by
=========  ===========================================  ======================================================
gemm_tile  GDS, netlist, SPEF, LEF, Liberty             the flow, copied
gemm_tile  constraints of func, capture, shift          layout tool, ``scripts/write_sdc.tcl``
gemm_core  GDS with the tiles merged, netlist           the flow, copied
gemm_core  SPEF                                         OpenROAD, ``scripts/write_spef.tcl``
gemm_core  LEF, Liberty at SS, TT, FF                   layout tool, ``flow/gemm_core/views.tcl``
gemm_core  flat netlist                                 layout tool, ``scripts/write_flat_netlist.tcl``
gemm_core  constraints of func, capture, shift          layout tool, ``scripts/write_sdc.tcl``
=========  ===========================================  ======================================================

The core's parasitics come from OpenROAD's extraction, as the tile's do,
since the layout tool's own extraction had put the tile views 10.3 ps off
(run model_error_plain). write_sdc names the first corner's library in
every set_driving_cell, and the writer takes that name out, so that a
session at any corner finds BUFx4_ASAP7_75t_R. The constraints hold no
reference to the sign-off machine's helper.

3 Read-back
-----------

The abstracts matched their DEFs, as these lines of the run show.

::

  abstract gemm_tile: 800 of 800 ports match the DEF in direction, layer and shape
  abstract gemm_tile: 384 north and south pins at matching offsets
  abstract gemm_tile: closed over the outline on M1, M2, M3, M4, M5
  abstract gemm_core: 436 of 436 ports match the DEF in direction, layer and shape
  abstract gemm_core: 434 signal pins on the edge and layer of pins(sides)
  abstract gemm_core: supply pin VDD, 16 straps on M7
  abstract gemm_core: keep-out 30.000 x 30.000 um at the northwest corner obstructed on M1, M2, M3, M4, M5
  gds gemm_core: 8 copies of gemm_tile at their DEF places, each with the 175245 instances and 111203 shapes of ...
  flat netlist: 139822 leaf cells of 153 kinds, hierarchical 139822 with 8 tiles

Each read-back and its result are listed in the following table.

=================================  ====================================================  ==========================
Read-back                          Held to                                               Result
=================================  ====================================================  ==========================
LEF, both levels                   DEF ports, outline, sides, layers, obstructions       pass
Liberty ports, both levels         LEF signal pins, at each corner                       pass, 798 and 434 ports
GDS, both levels                   DEF die, the tile's own GDS in all eight places       pass
Netlists, both levels              link at SS, ports as the Liberty view                 pass, 14,705 and 22,190
Flat netlist                       hierarchical netlist, cell for cell                   pass, 139,822 cells
SPEF, both levels                  annotation of the netlist                             160 and 244 nets left
Constraints, each level and mode   no helper, no warning, every port budgeted            pass
Core Liberty                       the core's own timing, each port, func mode           see below
=================================  ====================================================  ==========================

Both counts of nets without parasitics lie within the 5% that
``scripts/parasitics.tcl`` allows, and the extraction found 26,692 routed
nets of the top's 26,910. Read with the hand-off constraints and parasitics
at SS, the tile gave setup 43.7 ps and hold 25.9 ps in func mode, and the
core 118.3 ps and 40.0 ps, its tiles read as their views.

The core's Liberty view was timed in a shell against the core's own timing
of the same corner, the routed top with its parasitics and the tile views.
Both count the port budgets from the clock edge at the ports, because the
view holds no register to take the mean arrival from. The differences
(view less own) are listed in the following table, out of 796 slacks at
each corner, the two resets apart from the other ports. No limit applies
to the core's view, and the figures are recorded as measured.

======  =====================================  ==================  =================  ==========
Corner  Resets, setup                          Other ports, setup  Other ports, hold  Over 10 ps
======  =====================================  ==================  =================  ==========
SS      +236.8 ps (hresetn), +66.3 ps (rst_n)  -15.4 to +1.8 ps    -19.1 to +1.9 ps   9
TT      +173.0 ps (hresetn), +47.5 ps (rst_n)  -6.2 to +1.7 ps     -13.3 to +1.7 ps   8
FF      +142.5 ps (hresetn), +36.9 ps (rst_n)  -4.4 to +1.6 ps     -9.9 to +1.5 ps    2
======  =====================================  ==================  =================  ==========

The reset ports carry a set_max_delay that ignores clock latency. In the
own timing hresetn reaches the recovery check of u_result.res_valid after
274.0 ps, which needs 22.4 ps of recovery time within the 941 ps bound. The
view's setup check of hresetn stands at -13.6 ps against hclk, so the view
takes the capturing clock's insertion off a bound that ignores it, and
reads 236.8 ps more slack at SS, and 66.3 ps more on rst_n. A Liberty arc
cannot carry such a bound, so the resets' paths must be held from the
netlist and parasitics, not from the view.

Beyond the resets, the view is at most 1.9 ps optimistic, and the largest
differences lie on the AHB-Lite inputs, where it is pessimistic by up to
15.4 ps for setup and 19.1 ps for hold at SS. On hwdata[8] the own timing
had the data at the register 178.2 ps after the hclk edge, against a
capture clock at 94.7 ps, which leaves 69.3 ps, and the view's hold table
gives -70.45 ps at the port, which leaves 50.3 ps. The cause within the
view was not traced further.

4 Bad input
-----------

In a copy of the hand-off folder (run views_bad_lef), psum_out[7] was
moved 0.144 um east in the tile's LEF. ``make views-readback
HANDOFF=<copy>`` ran every check, and make ended with exit code 2 and these
lines.

::

  FAIL pin psum_out[7] at {M5 3792 0 3816 84}, DEF {M5 3648 0 3672 84}
  FAIL psum_in[7] at x 3.648 um, psum_out[7] at x 3.792 um
  Error: check_abstract.tcl, 319 check_abstract: 2 faults in the views of gemm_tile
  FAIL views-readback

Run by hand on the tile's GDS with a top cell name that it lacks
(``design=gemm_x``), the GDS check ended with exit code 1 as well.

::

  Error: check_gds: .../gemm_tile.gds has the top cells ['gemm_tile'], not gemm_x

5 Not checked
-------------

The tile's shift constraints read cleanly, but OpenSTA timed no path with
them. The tile's registers sit behind clock gates that scan_en holds open
in shift mode, which pass no clock edge in OpenSTA, and the budgets count
from one of those registers. With the project's own constraints OpenSTA
times only the gates' enables there. The sign-off command times those
registers.

The tile's Liberty views are not timed here, since ``make model-compare``
holds them to flat timing, as the record "Tile views against flat timing"
describes. The core's view was compared in func mode only, the mode it was
written in. The hand-off GDS was not run through DRC or LVS again, since it
is a copy of the file that each level's whole sign-off run read. The SRAMs
stand in the core's GDS as empty cells, as the kit has no layout of them.
One extraction serves every corner, since ASAP7 has one rule set. The
abstracts carry no antenna values.
