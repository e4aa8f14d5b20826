Keep-out in the core's abstract
===============================

Release 1.0's abstract of the core closed M1 to M7 over the whole outline,
the 30 x 30 um keep-out at the northwest corner among it, so a chip could
not place its thermal monitor there. The layout tool writes the abstract
that way. With ``-bloat_occupied_layers`` it closes each layer in use with
one rectangle over the outline. Its other modes were tried on the released
database. Both still closed the keep-out on M1 to M5 with the DEF's
keep-out blockages, ``-bloat_factor 0`` as a 30 x 30 um rectangle on each
layer in a 34 MB file, and the default bloat merged with grown shapes into
33 to 5,034 rectangles a layer, which left 80 to 86% of the keep-out open on
M6 and M7. ``-edge_detail 5`` gave the same file as
``-bloat_occupied_layers``. No mode writes a footprint.

The views rule now keeps the tool's abstract as ``work/gemm_core.tool.lef``,
and ``flow/gemm_core/open_keepout.tcl`` writes the hand-off abstract from it.
Every layer below M6 (the implants and M1 to M5) takes the outline less the
keep-out as two rectangles, M6 and M7 stay closed over the whole outline,
and an OVERLAP polygon of the outline less the keep-out is added as the
last obstruction. The order matters: with the kit's technology LEF, which
lacks the OVERLAP layer, OpenROAD dropped every obstruction that followed
the OVERLAP shape in a test macro, while the layout tool kept them. The
script stops on any layer that is not one rectangle over the outline,
which was seen on the default-bloat abstract:

::

  Error: open_keepout: LVTN is not one rectangle over the outline: 2727 rectangles

``flow/views.mk`` takes the core's run folder and settings from
``VIEWS_CORE_RUN`` (default the core's run folder) and ``VIEWS_CORE_SETTINGS``
(default ``flow/gemm_core/settings.tcl``), and ``HANDOFF`` as before. A dry
run (``make -n views``) with the release 1.1 run folder and settings named
every core input from that folder and no file of ``build/gemm_core``.

1 Run
-----

Run views_keepout was ``make views HANDOFF=<folder> THREADS=4`` on an empty
hand-off folder outside the build, from the released databases (top DEF
sha256 7f3af3ca..., top database 90589a78..., tile database a10455db...).
It took 2 min 14 s and ended with exit code 0. The tool's abstract was byte
for byte release 1.0's hand-off abstract. OpenROAD and the layout tool
read the new abstract with the kit's technology LEF alone, each with one
warning (ODB-0176, undefined layer OVERLAP) and two obstructions on each
layer below M6 and one on M6 and M7. ``make check-keepout`` on the same DEF
found 0 cells and wires on M1 to M5. The DEF's shapes in the keep-out were
listed with OpenROAD: three VDD and three VSS straps on M7, five VDD and
six VSS straps on M6, 33 V6 arrays, 19 signal nets on M6 and M7, and
nothing on M5 or below.

The core's lines of the read-back were as follows.

::

  abstract gemm_core: closed over the outline on M6, M7
  abstract gemm_core: closed over the outline less the keep-out on M1, M2, M3, M4, M5
  abstract gemm_core: keep-out 30.000 x 30.000 um at the northwest corner open on LVTN to V5: 0 obstructions and 0 pin shapes there (at most 0)
  abstract gemm_core: keep-out closed on M6, M7
  abstract gemm_core: footprint of 2 OVERLAP boxes, the outline less the keep-out
  check_abstract: gemm_core views match the DEF
  gds gemm_core: keep-out 30 x 30 um at the northwest corner holds 0 shapes on V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5 (at most 0)
  gds gemm_core: keep-out holds 60/0 97, 70/0 92, 65/0 953, 235/0 1, 70/251 6, 31/0 1
  gds gemm_core: abstract as KLayout reads it, footprint of 1 polygon, keep-out open on 13 layers (...), closed on M6, M7
  views-readback: every view of <folder> read back

The GDS holds M6, V6 and M7 in the keep-out, the M7 pin shapes, the die
outline (235/0) and a 30 x 30 um shape on 31/0, which the GDS stage writes
from the DEF's placement blockage and the kit's layer map does not name.
The abstracts before and after are compared in the following table.

===========================================  ====================  ===========================
Abstract of the core                         Release 1.0           Run views_keepout
===========================================  ====================  ===========================
M1 to M5 and implants                        whole outline         outline less the keep-out
M6 and M7                                    whole outline         whole outline
Footprint (OVERLAP)                          none                  outline less the keep-out
Obstructions in the keep-out below M6        9                     0
Pin shapes in the keep-out below M6          0                     0
Keep-out read-back, OpenROAD and KLayout     10 faults each        pass
===========================================  ====================  ===========================

Every other read-back of both levels passed as well.

2 Bad input
-----------

In a copy of the hand-off folder (run views_keepout_bad_lef) the core's
abstract was replaced by release 1.0's. ``make views-readback
HANDOFF=<copy>`` ran every check and make ended with exit code 2. Both
readers failed it, with these lines among others.

::

  FAIL obstruction M1 0 0 168102 499770 of the abstract in the keep-out
  FAIL the footprint of 0 OVERLAP boxes is not the outline less the keep-out
  Error: check_abstract.tcl, 453 check_abstract: 10 faults in the views of gemm_core
  FAIL the abstract <copy>/gemm_core/gemm_core.lef has no OVERLAP footprint
  FAIL M3.OBS of the abstract reaches into the keep-out
  Error: check_gds: 10 faults in <copy>/gemm_core/gemm_core.gds
  FAIL views-readback

In another copy (run views_keepout_bad_gds) a 1 x 1 um M3 square was added
to the core's GDS at (10, 480) um, as a stray fill shape would lie. The
read-back ended with exit code 2, and only the GDS check failed.

::

  FAIL 1 shape of layer 30/0 (M3) in the keep-out
  Error: check_gds: 1 faults in <copy>/gemm_core/gemm_core.gds

3 Not checked
-------------

No monitor was placed in the notch in a chip layout, so no placer, router
or DRC was run against the new abstract. The GDS check holds M1 to M5 and
V0 to V5 by the kit's layer map. It lists the other layers that it finds in
the keep-out and fails on none of them. The views of release 1.1 were not
built, and the hand-off folder in the build still holds release 1.0's
abstract. Nothing of the layout changed, so no sign-off run was made.
