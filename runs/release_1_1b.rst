Release 1.1 sign-off from a clean checkout, M6 and M7 held
==========================================================

Run release_1_1b was ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a fresh
clone of commit 512193c, with the build folder linked to an empty folder
and make started with an empty HOME. It built release 1.0 from RTL to GDS
and ran its whole sign-off of the tile and the core, its own checks and its
views, and then built release 1.1 as the ECO on release 1.0's final core,
with its whole sign-off run, own checks, the comparison of M6 and M7 and
its views. It is the release run of the ECO revision that holds M6 and M7
as released (record "Release 1.1 ECO", section 6), and it takes the place
of run release_1_1 (commit 7929b3f, record "Release 1.1 sign-off from a
clean checkout") as release 1.1's run. It ran for 4,589 s (76 minutes),
and make's exit status was 0, written by the shell that ran it:

::

  exit 0 seconds 4589

1 Release 1.0 rebuilt
---------------------

The final DEFs of both levels and the tile's GDS are byte-identical to
those of run release (commit f01d797). The core's GDS has the same size,
and its bytes differ only in the date fields of its library header and of
181 structure headers, which the GDS writer stamps with the time of the
run (read record by record from both files). Both whole sign-off runs
ended SIGNOFF PASS, with the record check within 2% of runs/signoff.csv,
and every own check gave the figures of run release.

::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Release 1.1
-------------

The ECO's final DEF is byte-identical to that of runs progress_hold and
progress_hold2, made in the working copy. Its whole sign-off run ended as
follows (excerpt in signoff/reports/, written by
scripts/signoff_excerpt.py from the run's output and report).

::

  SIGNOFF PASS gemm_core_progress: 31 passed; not applicable: antenna, rebuilt, faults

The worst slacks of each mode and corner are given in the following table,
as setup / hold in ps, with release 1.0's and those of run release_1_1
beside them.

========  ================  ================  ================  ================  ================  ================
Mode      SS, 1.1           SS, 1.0           SS, release_1_1   FF, 1.1           FF, 1.0           FF, release_1_1
========  ================  ================  ================  ================  ================  ================
func      81.6 / 41.4       81.8 / 43.5       20.3 / 36.8       294.5 / 8.0       294.6 / 14.0      294.4 / 9.6
capture   567.2 / 41.4      576.6 / 43.5      357.0 / 36.8      756.1 / 8.0       759.8 / 14.0      642.2 / 9.6
shift     567.2 / 41.4      576.6 / 43.5      357.0 / 36.8      756.1 / 8.0       759.8 / 14.0      642.2 / 9.6
========  ================  ================  ================  ================  ================  ================

The worst setup path at SS is release 1.0's, from ``res_ready`` to
``u_result.outstanding[1]``. The worst hold at FF, 8.0 ps, is a new scan
path, from ``u_job_crossing.done_toggle_q`` into the scan input of
``u_pass_crossing.pass_binary_q[2]``. The frozen check kept the ports, pins,
pin order, outline, placement, clock tree and the layers V5, M6, V6 and M7
of release 1.0 but for the 35 removed cells and 108 new clock sinks it
lists, and the goals passed:

::

  frozen layer/V5   0 changes
  frozen layer/M6   0 changes
  frozen layer/V6   0 changes
  frozen layer/M7   0 changes
  frozen figures: cells_added=406, cells_moved=0, cells_removed=35, cells_resized=0, nets_rerouted=712
  goal cells_added      406 (at most 800)
  goal cells_moved      0 (at most 0)

Equivalence with the patched synthesis, the RTL check, the bench (16
items), gate-level simulation, coverage, mutants, crossings (the Gray
synchronizer among them), IR (0.79% VDD, 0.77% VSS), power (156.7 mW at
TT on the workload), DRC and LVS all passed. The three mutant survivors are
those of release 1.0, in the feeder, a tile clock gate and an SRAM enable.

3 Own checks of release 1.1
---------------------------

``make progress-own-checks`` ran every own check of release 1.0 on the ECO
layout, and each passed. The figures are listed in the following table.

==============================  ==================================  ==================
Check                           Release 1.1                         Release 1.0
==============================  ==================================  ==================
Cells                           139,533 (8 x 14,709 + 21,861)       139,162
Insertion at SS                 400.1 ps                            400.1 ps
Skew at SS and FF               38.8 ps, 22.7 ps                    38.8 ps, 22.9 ps
Adjacent tile clock pins        1.2 ps at SS                        1.2 ps
Tile clock latency at SS        162.1 to 171.2 ps                   the same
Flat func setup SS, hold FF     44.3 ps, 8.1 ps                     44.3 ps, 8.1 ps
IR, tile and top                0.30% and 0.79%, 1.09% together     the same
Keep-out, M1 to M5              0 cells and wires                   0
SLVT share                      0% at both levels                   0%
Tile views against flat         1.9 ps at SS                        1.9 ps
Floorplan targets, placed       hold (utilization 54.16%)           hold
==============================  ==================================  ==================

``make gemm_core_progress-scan-shift`` shifted 256 bits through all nine
chains without error, chain 1 at 3,401 flops (inverted) and chain 8 at
124. ``make progress-upper-layers`` found the 9,641 supply lines on M6 and
M7, the 19 keep-out crossings and all 3,202 signal nets with shapes there
unchanged. ``make progress-views`` wrote release 1.1's views from the ECO
database into ``build/views-1.1`` and read every one back, the open
keep-out of the core's abstract (no obstruction or pin on LVTN to V5, M6
and M7 closed, a footprint of two OVERLAP boxes) and the empty keep-out of
its GDS (no shape on V0 to V5) among them.

The core's Liberty against its own timing read the reset ports up to
260.5 ps optimistic at SS (``hresetn``; 257.6 ps in release 1.0's views of
the same run), since a Liberty check cannot carry their bound, and every
other port between 21.2 ps pessimistic and 1.9 ps optimistic. This comparison counts
the port budgets from the clock edge at the core's clock pin, not from the
constraints' reference register, so its slacks are sign-off's less the
clock's mean arrival. Counted so, hold on ``hwdata[8]`` and ``hwdata[15]``
at FF reads -1.3 and -1.4 ps in the core's own timing and -10.3 and
-9.5 ps in its Liberty view, with 8 ps of hold uncertainty; in release
1.0's views of this run ``hwdata[8]`` read +12.2 and +3.0 ps, and in run
release_1_1 +1.5 and -7.6 ps. The path of ``hwdata[8]`` runs through an
input buffer, two gates and a hold buffer into
``u_ahb_regs.pass_count_q[8]``, whose clock arrives 58.4 ps after the edge
at the pin. Run hwdata_hold timed that path by hand
(``report_checks -from hwdata[8] -path_delay min`` at FF on the hand-off
netlist, SPEF and tile view of this run): -1.3 ps as above with the
budgets counted from the pin, and +46.0 ps with the hand-off constraints
of func mode, which count them from the reference register, whose clock
arrives 47.3 ps after the edge at the pin. The chip's fabric meets the
view if ``hwdata`` changes no sooner than 10.3 ps after the hclk edge at
the core's pin, which the budget's minimum of 0 from the reference
register covers.

4 Repeat at commit 6ecb6c8
--------------------------

Run release_1_1c was the same command in a fresh clone of commit 6ecb6c8,
which adds the bench patches and simulator targets of the records "Release
1.1 bench with synchronizers that resolve late" and "Release 1.1 bench
with the pass count across the end of its range", with an empty build
folder and an empty HOME. It ran for 3,954 s (66 minutes), and make's exit
status was 0:

::

  exit 0 seconds 3954

All three sign-off runs ended SIGNOFF PASS as above, and their reports
give the same figures as run release_1_1b's, with only folder paths
differing. The final DEFs of the
tile, the core and the ECO, the tile's GDS, the ECO's synthesis netlist and
netlist patch, and every file of the views of release 1.1 but the GDS and
SPEF files are byte-identical to those of run release_1_1b. The SPEF files
differ only in their date line, and the GDS files of the core, of the ECO
and of the core's view only in the date fields of their library header and
of 181 structure headers (read record by record). Sorted, the lines that
make printed are the same as run release_1_1b's but for run times and the
count of patches applied (4 for 2).

5 Repeat at commit a9730ec on a replaced machine
------------------------------------------------

Run release_1_1d was the same command in a fresh clone of commit a9730ec,
with an empty build folder and an empty HOME, on a machine whose build
cache of the earlier runs was gone (Debian 13.6, 15 cores, 47 GB). It ran
for 5,749 s (96 minutes), and make's exit status was 0:

::

  EXIT 0 5749 s

The CI script ran beside it at 4 threads for its first 25 minutes, so its
run time does not compare with those above. All three sign-off runs ended
SIGNOFF PASS:

::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gemm_core_progress: 31 passed; not applicable: antenna, rebuilt, faults

Excerpts of the three runs were written by scripts/signoff_excerpt.py from
this run's output and reports, outside the repository, and compared line
by line with those in signoff/reports/. Every check line, slack, frozen
figure, IR and power figure is the same; they differ in their header
lines, in the order in which the checks ended, in the checks' run times,
and in the goal lines, which the excerpts of gemm_tile and gemm_core
(written by an earlier version of the script, in run release) do not
list. Every own check printed the figures of the README's table for
release 1.1 (for example cells 139,533, flat func setup +44.3 ps at SS and
hold +8.1 ps at FF, skew 38.8 ps at SS, the core Liberty's reset ports
+260.5 ps at SS), and both view folders were read back.

The earlier runs' build folders were not on this machine, so only files
whose hash a record gives could be compared byte for byte: the core's
final DEF has sha256 7f3af3ca..., that of release 1.0 in the record
"Keep-out in the core's abstract", and the picture that ``make progress-image`` drew
from this run's ECO DEF is byte-identical to the committed one. The
tile's final DEF had sha256 d2cf9375... and the ECO's 81f207c6..., given
here for later runs.

The CI script, run from a fresh clone of a9730ec with an empty HOME at 4
threads beside this run, passed 27 steps and failed none in 1,523 s.

6 Not run
---------

Dynamic IR drop, test pattern generation and a chip-level placement of the
thermal monitor were not run. A synchronizer that resolves late and the
17-bit wrap of the pass count were not part of make signoff; the simulator
targets of the two records named in section 4 run them, and CI runs both.
The CI script was run from clean clones with an empty HOME at 4 threads: of
commit 512193c, 25 steps passed and none failed in 1,026 s, and of commit
559053b, which adds this record and changes no script that CI or make
runs, 25 passed and none failed in 933 s.
