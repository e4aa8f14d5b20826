Sign-off of the tape-out build
==============================

Run spare_signoff was the whole sign-off of both tape-out levels in the
working build folder, ``signoff run signoff/gemm_tile_1200_spare.toml`` and
``signoff run signoff/gemm_core_1200_spare.toml``, each with ``--record`` and
its own ``--out``, followed by the project's own checks (``make
spare-own-checks THREADS=8``), the metal-only trials (run spare_trial) and
the views. It took four builds of the tile from its recovery or its tree
on, and five of the core, to pass, as section 1 tells.

1 Runs that failed
------------------

The first tile run passed every check but ``record``, since
runs/signoff.csv had no row for the new level, and the repeat with
``--record`` passed. The first core run failed ``levels`` and ``record``:
the tile's repeat had emptied its report folder while the core's run read
it, and the core had no row either. Neither needed a change of the design.

The recovery check then failed on both levels of that build. Timed on
sign-off's extraction, five tile cells that recovery had swapped at
89.1 ps lay at 75.8 ps, below the reserve of 76.0 ps, and one core cell on
the job crossing's bound lay at 131.1 ps against 136.1 ps.

::

  FAIL g_row\[2\].g_col\[6\].u_pe._231_: 75.8 ps at sign-off, 89.1 ps in the flow, reserve 76.0 ps
  recovery: 661 swapped cells, worst 75.8 ps at sign-off, reserve 76.0 ps, largest flow-to-sign-off gap 15.6 ps
  FAIL u_control.u_job_crossing._31_: 131.1 ps at sign-off, 152.8 ps in the flow, reserve 136.1 ps
  recovery: 834 swapped cells, worst 131.1 ps at sign-off, reserve 136.1 ps, largest flow-to-sign-off gap 44.3 ps

The gap between the flow's slack and sign-off's on the swapped cells was
thus 15.6 ps in the tile and 44.3 ps in the top, more than the 8 and 13 ps
that the design review had measured on release 1.2's endpoints (row U5).
The margins were raised to 76.0 + 15.6 = 92 ps and 136.1 + 44.3 = 181 ps
(commit ea461d0), and both levels were built again from their recovery
stage on. The tile's new recovery swapped 558 cells instead of 660.

The core, built anew on the new tile views, then failed the spare check:
u_result.skid_data[0][111] had moved 7.5 um after insertion and lay
42.63 um from a cluster. The top's clusters are now placed for 30 um
(commit c91be88, run spare_build).

The own checks then failed twice. The tile's clock latency read 143.6 to
151.6 ps at SS against the window of 150 to 230 ps. A buffer between clk
and the tree's root took it to 160.9 to 169.1 ps (commit 40801b6). Flat
timing of that build then read a hold miss at SS and TT in func and
capture mode.

::

  u_result.outstanding[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  514.8  513.8   -1.0 (VIOLATED)
  flat func SS: setup WNS 38.8 ps, hold WNS -1.0 ps (at least 0)

The core's own sign-off read 23.1 ps on that path. Flat timing takes the
register nearest the mean clock arrival of all compute flops, nearly all
of them in the tiles, as the reference of the port budgets, and the top
fed the tile pins 186 ps ahead of its own registers, about 20 ps more
than the tile's latency, so the top's flops stood after that reference.
The lead is now the tile's latency, 165 ps (commit bacd7b8), which gave a
flat hold of 19.5 ps at SS and 6.5 ps at FF, and a skew of 49.7 ps where
the previous core had 67.7 ps.

2 Results
---------

Both levels ended SIGNOFF PASS, the tile on commit 40801b6 and the core on
commit bacd7b8.

::

  SIGNOFF PASS gemm_tile_1200_spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gemm_core_1200_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check held ports, pins, pin order and outline against release
1.2's tile and core with no change. Every own check passed (``make
spare-own-checks``, exit status 0 in 19 minutes), and ``make spare-views``
wrote and read back the views in build/views-1.3. The main figures are
listed in the following table against release 1.2's (run grade_signoff).

============================  ==================  ==================
Figure                        Release 1.2         Release 1.3
============================  ==================  ==================
Tile setup at SS, func        +30.6 ps            +36.7 ps
Tile hold at FF, func         +4.2 ps             +3.0 ps
Core setup at SS, func        +27.5 ps            +67.5 ps
Core hold at FF, func         +9.0 ps             +5.4 ps
Flat setup at SS, hold at FF  +31.9, +5.6 ps      +38.8, +6.5 ps
Tile clock latency at SS      157.0 to 161.4 ps   160.9 to 169.1 ps
Skew, insertion at SS         23.1, 408.1 ps      49.7, 418.3 ps
Adjacent tile clock pins      1.3 ps              1.2 ps
Tile views against flat       2.3, 1.4, 0.8 ps    2.1, 1.1, 0.8 ps
SLVT share (tile, top)        9.22%, 10.12%       6.98%, 4.98%
IR drop (tile, top, both)     0.31, 0.88, 1.19%   0.38, 0.88, 1.26%
Cells                         131,869             134,032
Tile power, own run           7.68 mW             7.66 mW
Core power, test=workload     168.3 mW            167.7 mW
Spares (tile, top)            none                1.17%, 1.62%
Spare reach (tile, top)       none                13.31, 28.81 um
Recovery, worst at sign-off   none                80.3, 167.4 ps
============================  ==================  ==================

The recovery check timed every swapped cell on sign-off's extraction: the
tile's 860 swapped cells kept at least 80.3 ps against a reserve of
76.0 ps (largest gap to the flow 13.5 ps), and the top's 458 at least
167.4 ps against 136.1 ps (20.7 ps). The tile's worst setup path runs
from a PE's product register to its sum register through SLVT cells that
recovery left, as it lies below the margin. The tile's worst hold at FF
(3.0 ps) is an abutment input from psum_in to north_sum, whose minimum
input delay is -16 ps (specification, section 11).

Scan shift through every chain of both levels' final netlists passed with
the spare flops in (``make spare-gemm_tile-scan-shift``,
``spare-gemm_core-scan-shift``, 256 bits a chain). The spare check failed
on a copy of the routed tile with one spare moved and one input untied,
and the recovery check on the tile's swap list with the worst path's start
flop added (``make spare-check-spares-bad``, ``spare-check-recovery-bad``).

These figures come from the working build folder, whose stages were
rebuilt as their inputs changed. ``make signoff`` from a clean checkout
later built the same final DEFs of the tile and of the core of section 3
(run release_1_3).

3 After the supply fix
----------------------

CI on commit 64717bd (run ci_spare, a clean clone with an empty HOME,
nothing else running) passed 45 of 46 steps in 616 s and failed the
tape-out tile's supply check on its placed database: the spares made by
the insertion stage had no VDD or VSS connection until fill. The insertion
stage now applies the grid's connection rules (commit f75d69a). The
rebuilt tile's final DEF is byte for byte the one signed off above
(sha256 9e1c9648...), so the tile's figures stand. The rebuilt core's
final DEF differs (7358d090... against 18fae59a...). A whole sign-off of
it was started and stopped unfinished, and then run again in the working
build on commit 70cb576:

::

  signoff run signoff/gemm_core_1200_spare.toml --record -j 10 --out build/signoff/gemm_core_1200_spare_full
  SIGNOFF PASS gemm_core_1200_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

It took 14 min 24 s beside the clean-checkout run of release 1.3 (run
release_1_3). The own checks (``make spare-own-checks THREADS=6``, exit
status 0 in 19 min 15 s) and the views (``make spare-views``) were run
again on it. The figures that changed are listed in the following table;
every other figure of section 2 was read again unchanged.

============================  ==================  ==================
Figure                        Core of bacd7b8     Core of 70cb576
============================  ==================  ==================
Core setup at SS, func        +67.5 ps            +71.5 ps
Core hold at FF, func         +5.4 ps             +8.1 ps
Flat setup at SS, hold at FF  +38.8, +6.5 ps      +38.8, +6.5 ps
Skew, insertion at SS         49.7, 418.3 ps      46.7, 416.6 ps
Adjacent tile clock pins      1.2 ps              0.6 ps
Tile views against flat       2.1, 1.1, 0.8 ps    2.2, 1.2, 0.8 ps
SLVT share of the top         4.98%               3.28%
Cells                         134,032             134,073
Core power, test=workload     167.7 mW            167.7 mW
Top's swapped cells           458                 402
Recovery, worst at sign-off   167.4 ps            139.0 ps
Largest flow-to-sign-off gap  20.7 ps             42.3 ps
============================  ==================  ==================

The worst setup path at SS runs from ``res_ready`` to
``u_result.res_data[77]``, and the worst hold at FF from ``wgt_data[10]``
to its input register. The top's 402 swapped cells keep at least 139.0 ps
at sign-off (``rebuffer22600``) against the reserve of 136.1 ps. The
spares (1.62% of the top's logic area, 31 full clusters, reach 28.81 um),
the tile's latency (160.9 to 169.1 ps), IR drop (0.38, 0.88, 1.26%) and
scan shift through all nine chains of the core's final netlist with the
spare flops passed as before.

The rebuilt core's recovery and leakage (``scripts/leakage.tcl`` on its
final DEF, Liberty leakage, no activity) are listed in the following
table beside the core of run spare_build.

===========================  =================  =================
Figure                       Top of bacd7b8     Top of 70cb576
===========================  =================  =================
candidates                   2,391              1,968
SLVT to RVT, to LVT          42, 19             19, 2
LVT to RVT                   397                381
SLVT share before, after     5.31%, 4.98%       3.40%, 3.28%
LVT share after              7.20%              6.78%
setup at SS, hold at FF      65.5, 8.0 ps       69.4, 10.9 ps
cells                        18,328             18,369
leakage at TT                0.0099 mW          0.0076 mW
leakage at SS                0.0803 mW          0.0664 mW
===========================  =================  =================

With eight tiles at 0.0110 mW, the core leaks 0.096 mW at TT, against
0.131 mW in release 1.2 (27% less). The rebuilt core's inputs differ
from the first build's only in the spares' supply connections (commit
f75d69a), and its ECO stage left fewer SLVT cells before recovery (3.40%
against 5.31%). Where the layout tool's repair took a different course
was not traced.

The top's setup slack at SS in 20 ps bins, before and after recovery
(6_2_recover.before.histogram and .after.histogram), near the margin:

==========  ===========  ===========
Bin (ps)    Top before   Top after
==========  ===========  ===========
160 to 180  193          193
180 to 200  140          167
200 to 220  254          238
220 to 240  190          222
240 to 260  257          284
==========  ===========  ===========

The final layouts of both releases were timed the same way, with
``scripts/slack_histogram.tcl`` in the layout tool (the recovery stage's
timing: the level's corners and views, the flow's extraction, SS, func
mode), so that release 1.2, which has no recovery, can stand beside 1.3.
On the tape-out levels it reproduced the recovery stage's after
histograms bin for bin. Setup slack of every endpoint in 20 ps bins:

============  ==========  ==========  ==========  ==========
Bin (ps)      Tile 1.2    Tile 1.3    Top 1.2     Top 1.3
============  ==========  ==========  ==========  ==========
20 to 40      3           2           6           0
40 to 60      24          41          103         0
60 to 80      136         199         29          13
80 to 100     260         376         3           49
100 to 120    263         264         26          173
120 to 140    219         137         90          121
140 to 160    107         90          162         177
160 to 180    65          93          227         193
180 to 200    454         398         278         167
200 to 220    128         223         278         238
220 to 240    288         142         285         222
240 to 260    124         128         195         284
260 to 280    70          67          210         172
280 to 300    50          44          196         161
300 to 320    41          31          236         183
320 and more  3,662       3,677       12,300      12,512
all           5,894       5,912       14,624      14,665
============  ==========  ==========  ==========  ==========

The worst setup in this timing is 31.4 and 38.8 ps for the tiles, 31.8 and
69.4 ps for the tops (1.2, 1.3). Recovery filled the tile's bins between
its margin (92 ps) and about 200 ps, and moved endpoints of the top into
the bins just above 181 ps. The top's endpoints below 100 ps fell from 141
to 62. Its ECO stage now times the tile and SRAM views (run spare_build,
section 2) and its tile pins lead by 165 ps in place of 190 ps (section
1); which of the two made that difference was not traced.

The AHB-Lite inputs' hold at FF from the hclk pin was read from the core's
Liberty views with ``scripts/view_input_hold.tcl`` (``sta``, the view and
the shell netlist alone, the core's constraints in func mode, which then
count every input delay from the pin), on ``build/views-1.2`` and
``build/views-1.3``:

::

  release 1.2  SS: lowest hready at -59.3 ps   TT: hready at -42.5 ps    FF: hready at -37.2 ps
  release 1.3  SS: lowest hready at 66.3 ps    TT: hwdata[3] at 37.0 ps  FF: hwdata[6] at 19.9 ps
  both: 31 inputs timed; no hold check on htrans[0] and hwdata[31:16], which the core does not read

The FF figure of release 1.2 equals the one that run input_hold read with
its scratch script. The input stage's own timing gave 21.4 ps
(``hwdata[3]``) and 21.8 ps for ``hwdata[6]``, before fill, recovery and
the final extraction, so the view reads 0.1 ps under the stage's aim of
20 ps on ``hwdata[6]``.

No endpoint moved below 180 ps. The core's metal-only trial was moved to
this build's recovered path at the margin (run spare_trial, section 2).
