Abutment hold budget of the power-recovery build
================================================

Run abutment_budget measured the delay of the tile's launching paths to
psum_out and wgt_out at FF, set the abutment hold budget of the
power-recovery build from it (Port Budgets, section 4), compared the
tile's constraints with and without the new setting and rebuilt the tile
with it. Nothing in the build was written. Every session ran with 2
threads, in scratch folders outside the repository.

1 Measurement
-------------

The inputs were release 1.3's routed tile (gemm_tile_1200_spare,
``6_final.v``), the FF extraction of its sign-off run
(``parasitics/FF.spef``) and the Liberty files of that run's func-mode FF
session. The session read the SPEF, then the tile's constraints in func
mode at the 1200 MHz grade, with propagated clocks, and the SPEF again, as
sign-off orders them. 162 of 15,719 nets had no parasitics (pins that
touch). For each output port the script took the worst hold path, and N
is the port's arrival less the early clock arrival at the launching
register's clock pin. The output hold slacks of this session equal those
in sign-off's own FF report of the same tile to the femtosecond
(psum_out[170] 43.025 ps, wgt_out[40] 54.205 ps).

The worst path of every psum_out bit starts at a row-3 sum register and
that of every wgt_out bit at a weight stage 1 register (``u_pe.shadow``
of rows 2 and 3), through an inverter and the output buffer. The following
table gives N per bus, with the 5% early derate that sign-off applies and
without it.

=========  ====  ===============  ===============  ==========  =====================
Port       Bits  N, derated       N, not derated   Mean N      Worst output hold
=========  ====  ===============  ===============  ==========  =====================
psum_out   288   53.5 to 66.9 ps  56.4 to 70.4 ps  59.3 ps     43.0 ps, psum_out[170]
wgt_out    96    63.5 to 88.2 ps  66.8 to 92.8 ps  77.4 ps     54.2 ps, wgt_out[40]
=========  ====  ===============  ===============  ==========  =====================

The derated N of the psum_out bits falls in two groups, 166 bits from 53.5
to 60 ps and 122 bits from 60 to 66.9 ps (54 to 56 ps: 68 bits, 56 to
58 ps: 80, 62 to 64 ps: 69). 84 of the 96 wgt_out bits lie from 72 to
82 ps. The least N of each bus in this session reads:

::

  psum_out[170]  g_row[3].g_col[7].u_pe.sum[2]   clock pin 95.41 ps  clk to QN 28.42 ps  N 53.53 ps
  wgt_out[40]    g_row[2].g_col[5].u_pe.shadow[0] clock pin 96.65 ps  clk to QN 25.66 ps  N 63.47 ps

With the flow's own SPEF of the tile (``6_final.spef``) the least N was
53.3 ps (psum_out) and 63.1 ps (wgt_out). The tile's clock latency, from
the clk pin to the flops, was 164.1 to 173.5 ps at SS and 98.5 to 109.8 ps
at FF with sign-off's extractions.

2 Budget
--------

Sign-off times the minimum output delay from the mean clock arrival and
adds 8 ps of hold uncertainty, so the worst bit of release 1.3's tile
keeps 43.0 ps of its 53.5 ps. The first layout of release 1.5's tile
(``build/gemm_tile_1200_low_power/6_final.def`` of 03:34, built with the
budgets of releases 1.0 to 1.4) was extracted with the project's SPEF
script into the scratch folder and read in the same way. Its least N was
49.7 ps (psum_out[72]) and 64.7 ps (wgt_out[39]), and its worst output
hold 41.0 ps (psum_out[246]). Less the flow's hold margin of 5 ps, that
gives N' = 36 ps. The following table shows the hold at the abutment
ports at FF in func mode, before and after the credit.

================  ==========================  ==========================
Ports             Release 1.3's tile          Release 1.5's first layout
================  ==========================  ==========================
psum_out, before  43.0 ps                     41.0 ps
psum_out, after   7.0 ps                      5.0 ps
wgt_out, before   54.2 ps                     56.4 ps
wgt_out, after    18.2 ps                     20.4 ps
psum_in, before   3.0 ps                      6.6 ps
psum_in, after    17.0 ps                     20.6 ps
wgt_in, before    5.0 ps                      7.4 ps
wgt_in, after     19.0 ps                     21.4 ps
================  ==========================  ==========================

The derived budgets are a minimum output delay of -36 ps on psum_out and
wgt_out and a minimum input delay of 36 - 38 = -2 ps on psum_in and
wgt_in, against 0 and -16 ps before. The 14 ps gained at psum_in and wgt_in
are what the receiving tile no longer pads. Neither layout was rebuilt
with the new budgets.

3 Constraints
-------------

The tile's constraints take the credit when ``ABUTMENT_HOLD`` is
``credit`` and keep the budgets of releases 1.0 to 1.4 when it is unset or
``pad``. The committed constraints before the change and after it were read
on release 1.3's tile in sta, in each mode at both grades, and written back
with write_sdc. With the setting unset, all six files were equal byte for
byte to those of the old constraints:

================  ==================  ==================
Mode              Grade 1062          Grade 1200
================  ==================  ==================
func              ``e0260ed816a9``    ``55c8223b1370``
capture           ``52c3161ef61a``    ``52c3161ef61a``
shift             ``7749361e36a4``    ``7749361e36a4``
================  ==================  ==================

The hashes are the first digits of each written file's sha256. With
``ABUTMENT_HOLD=credit`` the files differed in the 768 minimum delays of
psum_in, wgt_in, psum_out and wgt_out alone, and scan_in kept -16 ps. An
unknown value stops the constraints with an error.

The constraints' text is hashed into every stage key of the tiles of
releases 1.0 to 1.3, so make now takes those stages as out of date. Their
flows were therefore run again on the committed constraints with THREADS=2,
each into a scratch build folder (``make BUILD=FOLDER
gemm_tile_level=LEVEL FOLDER/LEVEL/6_final.def``, 75 to 80 s each). Every
final DEF and database equalled the working build's byte for byte:

==========================  ============  ============
Level                       6_final.def   6_final.odb
==========================  ============  ============
gemm_tile (1.0, 1.1)        ``d2cf9375``  ``a10455db``
gemm_tile_1200 (1.2)        ``ad0f50ad``  ``ec40b6df``
gemm_tile_1200_spare        ``9e1c9648``  ``e10ca558``
(1.3, 1.4)
==========================  ============  ============

The tape-out tile's views (``make gemm_tile-views`` into the same scratch
folder) equalled the working build's abstract and SS, TT and FF Liberty
byte for byte. The hand-off constraints of release 1.4's tile, which the
views rule wrote with the new constraints in run reset_views (section 5),
equalled those in ``build/views-1.4``.

4 Flow with the credit
----------------------

Once the power-recovery tile's settings took the credit, its flow gave a
tile (``6_final.def`` of 04:07) with a hold buffer after the output buffer
on 259 of the 288 psum_out bits and 80 of the 96 wgt_out bits. The tile
was rebuilt four times from a copy of the committed tree with that level's
settings, in a scratch folder, with THREADS=2: with the credit as
committed, with N' of 30 and 24 ps, and without the credit. The build with
the committed credit equalled the working build's DEF byte for byte. The
following table gives the hold cells of each build, those on the outputs
counted as the cells beyond three on each output's worst hold path, and
its hold at FF in the sign-off session of section 1, under its own
constraints.

=============  ===========  ==========  ===========  ============  ============
Build          Min delays,  Hold cells  On outputs   Worst hold,   Worst hold,
               out / in                              psum_out      psum_in
=============  ===========  ==========  ===========  ============  ============
No credit      0 / -16      1,373       0            43.6 ps       6.5 ps
N' = 24        -24 / -14    1,402       40           21.1 ps       9.3 ps
N' = 30        -30 / -8     1,404       200          15.4 ps       7.2 ps
N' = 36        -36 / -2     1,287       341          14.3 ps       9.3 ps
=============  ===========  ==========  ===========  ============  ============

With the committed credit the tile holds 427 fewer hold cells off the
outputs but 341 on them, so 86 fewer in all. Every hold cell of that build
came in at the tree stage. The cause is the reference pin of the port
budgets. The routed tile without the credit was timed with the credit, on
the same SPEF and at FF alone, in the layout tool and in sta. Both give
psum_out[80] the same arrival, but the layout tool takes a register
18.4 ps later as the mean clock arrival:

::

  layout tool  g_row[2].g_col[5].u_pe.weight_mantissa[0]$_DFF_P_/CLK  118.7 ps  slack  -3.5 ps
  sta          g_row[2].g_col[7].u_pe.sum[22]$_DFF_P_/CLK             100.3 ps  slack   8.0 ps

The tree-stage database of the same build, timed with the credit as that
stage times it (placement estimate, both corners), read the worst psum_out
hold at FF as -9.0 ps, and -2.6 ps with the parasitics estimated before
the constraints are read.

Sign-off reads these outputs with sta, so the output cells are not needed
for sign-off, but the flow inserts them while its reference differs. On
this tile that difference also makes the flow read every input's hold
better, and every output's hold worse, than sign-off does. It was not
traced further.

5 Not done
----------

No sign-off run or own check was run with the new budgets, and the power
saving was not measured. The flat hold check of the core was read, not
run. The budgets hold only while the tile's worst output keeps 36 ps after
the mean arrival at FF, which the tile's sign-off run will check. Why the
layout tool takes another reference pin than sta was not traced, and the
flow was not changed.
