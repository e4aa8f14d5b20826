Flow timing of the routed layouts against sign-off
==================================================

The ECO stage (``5_3_eco``) and the final report of the fill stage
(``6_1_fill``) time the routed layout of each level at SS and FF in the
func mode. In release 1.0 the top's ECO stage read 16.0 ps of setup slack
at SS and its fill report 3.0 ps, where sign-off read 81.8 ps on the same
layout. The tile's ECO stage read 43.9 ps against 42.5 ps.

The stage runs were made with the scripts of commit 3e89587, and the
runs that took the timing apart with scratch scripts that load the design
as the stage does, all on copies of release 1.0's routed databases and
views, in a scratch folder outside the build, with the layout tool and
OpenSTA at 4 threads. Sign-off's figures and
paths are those of run pre_release, which judged these layouts (its
reports record the hash of their ``6_final.def``) and whose figures run
release repeated. No sign-off run was made.

1 Cause
-------

The worst setup path at SS is the same at the flow and at sign-off, from
the port ``res_ready`` to ``u_result.outstanding[1]$_DFF_P_/D``. Its parts
are given in the following table (ps).

=======================================  =============  ===========  ========
Part of the path                         Flow, release  Flow, fixed  Sign-off
=======================================  =============  ===========  ========
Clock at the port's reference register   437.7          439.5        450.1
Port to the D pin                        449.2          377.8        380.9
Capture clock at the flop                391.4          391.4        401.2
Setup time                               21.6           21.6         21.4
Slack                                    16.0           85.5         81.8
=======================================  =============  ===========  ========

Nearly all of the gap lay in the data path, and there in the wires and
the late edges. The wire into the D pin read 16.8 ps in the flow against
0.1 ps at sign-off, ``u_result._2930_`` (AND2x6) 46.9 against 30.4 ps and
``rebuffer47419`` (BUFx12f) 34.6 against 23.5 ps. The flow runs the layout
tool with its aim at sign-off, which the setup hook sets for every stage.
At the top the aim takes crosstalk into late edges (``-coupling 2``) and
puts a share of 1.04 on late data, because the SRAMs' Liberty measures
slews at other marks than the cells'. The stage log gives these lines.

::

  [INFO LPN-0143] Sign-off reads designs slower if a library measures slews between other marks than the cells' (here fakeram_256x128), so the share is 1.04; -share sets another.
  [INFO LPN-0121] Timing, repairs and reports aim at sign-off: -share 1.04 -early 1 -coupling 2 -stacks 1 -ports 1.

Sign-off times in OpenROAD on the Liberty tables alone, with the couplings
grounded. Run flow_timing_parts took the stage's timing on the released
routed top, with the stage's own SPEF, and changed one part of the aim at a
time. The results are given in the following table (ps).

=========================================  ============  ===========
Timing                                     Setup SS      Hold FF
=========================================  ============  ===========
Aim as released                            16.0          8.5
Stacks 0, the rest as released             17.1          8.5
Share 1.0, the rest as released            33.2          8.9
Coupling 1, the rest as released           71.0          14.7
Aim off                                    87.3          14.7
Aim off, sign-off's SPEF                   84.0          13.9
Aim off, SDC read on the wires             85.5          14.7
Same, sign-off's SPEF                      82.4          13.9
Sign-off                                   81.8          14.0
=========================================  ============  ===========

The aim thus made 71.3 ps of the gap. Taken alone, crosstalk gave 55.0 ps
of it and the share 17.2 ps. At the tile the aim's share is 0.94, under
which the layout tool reads registers no better than the tables, so the
tile's setup slack read the same with and without it (43.9 ps). Only hold
moved there, from 6.7 to 8.1 ps at FF.

Two smaller differences remain, and they partly cancel. The flow's
extraction (``scripts/write_spef.tcl``) sets no resistance on the cut
layers, where sign-off gives V1 to V3 17.2 ohms, V4 and V5 11.8 and V6 and
V7 8.2, so the flow's data path is 3.1 ps faster. And the stage read its
constraints before the wires, so the port budgets counted from a register
chosen without them (``u_feeder.g_code[10]...stage[0][0]``). Read again on
the wires, the constraints take ``u_act_write.in_data[48]``, 1.8 ps later.
Sign-off, which loads one corner at a time, takes
``u_act_write.in_data[0]``, where the flow weighs SS and FF together. With
sign-off's SPEF and the constraints read on the wires the flow read
82.4 ps, 0.6 ps from sign-off.

Derates, the SRAMs' 10% derate, the corner libraries, the SRAM views and
the tile views are the same in both. Sign-off reads the same SDC and the
same Liberty files, the tile at SS from ``tile_views/gemm_tile_ss.lib``.
Its copy of the sequential libraries drops the condition of the clock
gates' arcs, which the figures above show to be of no weight in the func
mode.

The fill stage timed the layout tool's own extraction. At the tile that
extraction never reached the timer, since the stage did not write and read
it as a SPEF, and the final report timed the tile without wires (61.1 ps
setup, 3.8 ps hold). Its log says so.

::

  [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; -for_timing brings it at once.

At the top the fill report read 3.0 ps, with the aim on.

2 Fix
-----

``flow/common/wires.tcl`` holds the stages' reading of routed wires as
sign-off makes it. It extracts the written DEF in OpenROAD, reads the SPEF
for each corner, reads the constraints again on those wires and the SPEF
once more, and sets ``::signoff_timing``, on which the setup hook of the
layout tool ends the aim. The ECO stage reads its wires through it before
and after a repair, so that it judges and repairs on sign-off's reading,
and the fill stage calls it after the layout is saved. The stages up to
``5_2_droute`` are unchanged and keep the aim.

The stages' figures are given in the following table, with sign-off's on
the same layouts (ps).

=========  ==================  =======  =====  ========
Level      Figure              Release  Fixed  Sign-off
=========  ==================  =======  =====  ========
gemm_tile  ECO setup SS        43.9     43.9   42.5
gemm_tile  ECO hold SS         22.1     26.1   25.4
gemm_tile  ECO setup FF        324.0    326.3  325.4
gemm_tile  ECO hold FF         6.7      8.1    7.3
gemm_tile  Fill report setup   61.1     43.9   42.5
gemm_tile  Fill report hold    3.8      8.1    7.3
gemm_core  ECO setup SS        16.0     85.5   81.8
gemm_core  ECO hold SS         37.8     43.6   43.5
gemm_core  ECO setup FF        261.4    297.2  294.6
gemm_core  ECO hold FF         8.5      14.7   14.0
gemm_core  Fill report setup   3.0      85.5   81.8
gemm_core  Fill report hold    7.4      14.7   14.0
=========  ==================  =======  =====  ========

The worst hold ends at FF are the same at the top as at sign-off
(``u_drain.write_data[31]``, ``u_feeder.g_code[8]...stage[4][8]``). The SRAM
input ``u_wgt_buf0.u_macro/wd_in[16]`` now reads 43.9 ps of hold at FF
against 43.4 ps at sign-off, where the aim gave 8.5 ps, and the tile input
``u_tile0/act_first[1]`` 30.5 against 32.0 ps.

3 Release layouts
-----------------

Run flow_timing_stages ran the changed ECO stage and then the changed fill
stage at both levels on copies of ``5_2_droute.odb`` and ``.def``, with the
environment that make gives them. The ECO stage found no violation at
either level and copied its input through. Its outputs and those of fill
are byte for byte the released ``5_3_eco``, ``6_1_fill`` and
``6_final.odb``. The top's report now reads as follows.

::

  eco 5_3_eco of gemm_core on 5_2_droute.odb, mode func
  margins: setup 15.0 ps, hold 5.0 ps
  wires: extracted from each DEF by scripts/write_spef.tcl, read for SS, FF
  timing: on the Liberty tables alone, as at sign-off
  ...
  eco: no violation, 5_3_eco.odb is a copy of 5_2_droute.odb

Run flow_timing_tight held the tile to 50 ps setup and 10 ps hold, as run
eco_tile_tight had under the aim. Seven ends missed setup and 11 missed
hold, against 7 and 130 under the aim. The stage added 10 buffers, resized
16 cells and rerouted 51 nets, for 50.7 ps of setup and 10.1 ps of hold,
and ended with ``eco: repaired, no violation left``. Under the aim it had
added 42, resized 111 and rerouted 352, and still missed hold.

4 Nets without parasitics in flat timing
----------------------------------------

Flat timing (``scripts/flat_timing.tcl``) reads 1,416 of 154,035 nets
without parasitics. Run flat_unannotated listed the timer's unannotated
drivers on the released layouts at SS in the func mode, and traced each
driver's net and the paths through it. They fall in the groups of the
following table.

===================================================  =====  ===========  ===========
Drivers                                              Count  Net          Timed paths
===================================================  =====  ===========  ===========
``htrans[0]``, ``hwdata[31:16]`` (inputs, unread)    17     no load      none
FAx1 ``CON`` in the tiles, 160 each                  1,280  none         through SN
FAx1 ``CON`` at the top (``u_drain``)                17     none         through SN
FAx1 ``CON`` at the top (99 ``u_drain``, 3 others)   102    driver only  through SN
===================================================  =====  ===========  ===========

None of these nets has a wire in the routed DEF, as these lines of the
top's DEF show.

::

  - htrans[0] ( PIN htrans[0] ) + USE SIGNAL ;
  - u_drain._0753_ ( u_drain._3161_ CON ) + USE SIGNAL ;

No timed path uses the 17 ports. The adders' CON outputs drive nothing, but
the kit's Liberty gives SN an arc from CON, so paths pass the pin inside
the cell. There the pin's zero load that the timer takes is the layout's
own, and nothing is left to extract.

5 Not run or not checked
------------------------

No sign-off run and no make build was made, and the flow's figures were
compared with the reports of run pre_release. The stages before
the ECO stage keep the aim, so their slack still reads the top pessimistic
against sign-off (16.0 ps at SS setup on the routed wires). The flow's
extraction still sets no via resistance, 3.1 ps optimistic on the top's
worst path. It was left as it is, because the tile's views are written on
the same extraction and a change would move them and so the top's
synthesis. The stage and the report read the func mode at SS and FF only.
The repaired tile of run flow_timing_tight was not given to sign-off. The
sign-off runs ``gemm_core_full`` and ``gemm_tile_full`` in the build hold
earlier layouts (their DEF hashes differ from the release build's), and
were not used.
