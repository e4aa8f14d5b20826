Flat power report of release 1.5
================================

Run power_report_1_5 analysed release 1.5's core flat at TT, with the
routed netlists of ``gemm_core_1200_low_power`` and of the tile
``gemm_tile_1200_low_power`` on all eight tiles, the TT extractions of both
levels' sign-off runs and the constraints in func mode. The layouts are
those of commit c04299f, whose flow is unchanged since 7c5389f, and the
sign-off runs are build/signoff/gemm_tile_1200_low_power_full (SIGNOFF
PASS, 7.930 mW) and build/signoff/gemm_core_1200_low_power_full (SIGNOFF
OPEN on port skew, 154.68 mW). Its tables are the generated files of
release 1.5's power report (Garret-GEMM release 1.5 power, sections 2 to
5).

1 Command
---------

The run was one command on the working build::

  make power-report power-hold power-activity-tables POWER_RELEASE=1.5 \
      POWER_THREADS=4 POWER_SIM_THREADS=2 ACTIVITY_THREADS=2

It ran the simulator's workload on the routed netlists (20 s, BENCH PASS,
1,547 clk cycles), the reference analysis with sign-off's activity
scripts, the analysis on the workload's SAIF, the group, unit and
comparison tables, the hold table and the activity tables. It ended with
exit status 0 after 7 min 30 s (real 7m29.5s), and its eight tables were
committed as a283050.

The key lines of the SAIF analysis and the tables were these::

  power_report: 1784 of 151855 nets without parasitics
  annotation: 531209 of 531209 pins (100.00%)
  group logic            37.940 mW
  group register         40.010 mW
  group sram             20.932 mW
  power_tables: core 98.883 mW, with allowance 152.883 mW
  power_hold: 6065 hold cells, 0.794 mW, psum_in padding 0.320 mW, written to doc/power_1_5/power_hold.txt
  pass activity tables in doc/power_1_5

Every tile annotated 58,259 of 58,259 pins in both analyses. The
reference annotated 530,745 of 531,209 pins (99.91%), since sign-off's
scripts leave 464 pins of the top without activity, as in release 1.4.

2 Results
---------

The core draws 152.883 mW flat against sign-off's 154.679 mW, as the
following table shows by term.

=========================  ==========  ==========  ==========
Term                       Sign-off    Reference   Flat
=========================  ==========  ==========  ==========
Top cells                  16.274      16.282      16.212
SRAMs, Liberty             20.962      20.962      20.932
SRAMs, allowance           54.000      54.000      54.000
Tiles                      63.443      62.479      61.739
Core                       154.679     153.723     152.883
=========================  ==========  ==========  ==========

Sign-off's figure lies 1.796 mW above the flat one. In release 1.4 it lay
3.841 mW below (run power_report). The tile's sign-off takes ``u_tile2``'s
activity, and ``u_tile2`` is still the most active tile with a live
``psum_in`` (7.794 mW flat, ``u_tile1`` 7.788 mW). The core draws
18.624 mW less than release 1.4's flat figure of 171.507 mW.

3 Further reads
---------------

Garret-GEMM release 1.5 power, section 4, takes three figures that no generated
table gives. They were read from this run's instance and pin tables
(build/power-1.5/report) and from release 1.4's (build/power/report) with
one-off queries, which were not kept. They are listed in the following
table in mW at TT.

=====================================================  ==============  ==============
Figure                                                 Release 1.4     Release 1.5
=====================================================  ==============  ==============
Tile output port buffers, eight tiles                  0.924           0.561
Hold cells driving the SRAM pins, traced back through  552, 0.251      74, 0.037
buffers and hold cells from every pin but ``clk``
Clock gate cells, SRAM, load-enable and product gates  none            0.108, 0.032,
                                                                       0.268
=====================================================  ==============  ==============

The output port buffers are 388 BUFx2 a tile in release 1.4, and 311
HB1xp67, 50 HB2xp67 and 27 BUFx2 in release 1.5. The tree stage of the
final core layout reports 45 hold cells at the SRAM inputs.

4 Not run
---------

The bad-input runs of run power_report were not repeated, since the
analysis and table scripts are unchanged since commit f1e8f32. Glitches,
IR drop and the SS and FF corners are not analysed, and the SRAM figures
rest on the kit's typical views and the allowance. The cause of the SAIF's
lower activity on the top's cells (0.070 mW) and the SRAMs (0.030 mW)
against sign-off's activity was not traced. The note of the comparison
table named ``u_tile0`` as the source of the tile's activity script until
the table script took the tile's name from the release (commit ae509fb),
after which the table was generated again from this run's outputs with
only that line changed. The first layout's report
(run power_goal, section 1) kept no tables in the repository.

5 Second run, without the zero-operand gating
---------------------------------------------

After commit 5b93361 dropped the zero-operand gating (run zero_operand)
and commit 6b0429c lifted the port registers (run port_lift), the same
command ran again on the working build of commit cd74296, whose sign-off
runs are build/signoff/gemm_tile_1200_low_power_full (SIGNOFF PASS,
7.747 mW) and build/signoff/gemm_core_1200_low_power_full (SIGNOFF PASS,
153.76 mW). It ended with exit status 0 after 9 min 45 s (real 9m45.4s),
and its tables replace those of section 1 in ``doc/power_1_5/``. The key
lines were these::

  power_report: 1648 of 141498 nets without parasitics
  annotation: 491618 of 491618 pins (100.00%)
  group register         41.844 mW
  group sram             20.920 mW
  power_tables: core 97.932 mW, with allowance 151.932 mW
  power_hold: 6390 hold cells, 0.863 mW, psum_in padding 0.332 mW, written to doc/power_1_5/power_hold.txt

The reference annotated 491,154 of 491,618 pins (99.91%), the top 65,858 of
66,322. The core draws 151.932 mW flat against sign-off's 153.759 mW, and
``u_tile2`` is still the most active tile with a live ``psum_in`` (7.610
mW flat, ``u_tile5`` 7.601 mW).

Three figures of Garret-GEMM release 1.5 power, section 4, were read from
this run's instance and pin tables (build/power-1.5/report) with one-off
queries in Python, which were not kept: the ten SRAM clock gates draw
0.105 mW and the six load-enable gates 0.041 mW, and 417 hold cells
(0.146 mW) drive the SRAM pins, traced back from every SRAM pin but
``clk`` through buffers and hold cells. The query's method follows the
words of section 3 but was not run on release 1.4's tables here, so the
figures 552 and 0.251 mW for release 1.4 are section 3's. The output port
buffers of the tiles were not read in this run.
