Flat power report of release 1.4
================================

Run power_report analysed release 1.4's core flat at TT, with the routed
netlists of ``gemm_core_1200_metal`` and of the tile ``gemm_tile_1200_spare``
on all eight tiles, sign-off's TT extractions of both levels and the
constraints in func mode. Its tables are the generated files of the power
report (Garret-GEMM release 1.4 power, sections 2 to 4).

1 Command
---------

The run was one command on the working build::

  make power-report

It ran the simulator's workload (power-activity, 19 s, BENCH PASS), the
reference analysis with sign-off's activity scripts, the analysis on the
workload's SAIF and the tables, and ended with exit status 0 after
466 s. Each analysis took about four minutes in ``sta -threads 4`` and
2.8 GB while other runs shared the machine.

The key lines of the SAIF analysis were these::

  power_report: 1610 of 148615 nets without parasitics
  annotation: 507501 of 507501 pins (100.00%)
  annotation: u_tile0  54852 of  54852 pins (100.00%)
  group logic            40.641 mW
  group register         42.394 mW
  group sram             34.472 mW
  power_tables: core 117.507 mW, with allowance 171.507 mW

Every tile's line read as u_tile0's. The reference analysis annotated
507,037 of 507,501 pins (99.91%): sign-off's scripts leave out the 176
output ports and the 288 tie cells on ``u_tile0``'s ``psum_in``.

2 Results
---------

The core draws 171.507 mW against sign-off's 167.666 mW, as the following
table shows by term.

=========================  ==========  ==========  ==========
Term                       Sign-off    Reference   Flat
=========================  ==========  ==========  ==========
Top cells                  17.764      17.772      17.631
SRAMs, Liberty             34.615      34.617      34.472
SRAMs, allowance           54.000      54.000      54.000
Tiles                      61.287      60.432      65.404
Core                       167.666     166.821     171.507
=========================  ==========  ==========  ==========

With sign-off's activity, the flat analysis repeats sign-off's top and
SRAM figures to 0.01 mW, and each tile lies 0.120 mW below the tile's own
run (u_tile7 0.012 mW), all of it in the tile's output port buffers, whose
own-run load is the constraints' 5 fF. On the workload's own activity,
tiles 1 to 7 draw 0.70 to 0.73 mW more than u_tile0, 4.600 mW of the 4.985
mW in their sum registers, because u_tile0's ``psum_in`` is tied to zero.

3 Development and checks
------------------------

The first analyses read the kit's SRAM views as they are. The SRAMs then
showed no switching (33.590 mW against sign-off's 34.615 mW), because the
activity propagation does not cross their clock-to-output read arc. A copy
with that arc combinational from ``clk`` brought back the read data's
activity but carried the clocks into it, which gave ``rd_out`` the clock's
rate (45.203 mW). The script now reads copies with the read arc
combinational from ``ce_in``, which gave 34.617 mW.

The clock network is traced on the netlist by the table script. On the
analysis with the kit's SRAM views, it found the same 449 cells (298 at
the top and 151 in ``u_tile0``) on which the timer propagated a clock.
The unit table's total equals the group table's, which the table script
checks. After the run, an unused variable was taken out of the analysis
script and the table script's unit rules were written more plainly. Its
tables from the run's outputs stayed the same byte for byte, and the bad
input runs below were made with the committed scripts.

The script must fail on bad input. With sign-off's scripts for the top
and tiles 0 to 6 only (``make power-reference POWER_REFERENCE=build/power/bad``
with ``power_signoff_activity`` set to that list) it stopped as follows::

  annotation: 452185 of 507501 pins (89.10%)
  annotation: u_tile7      0 of  54852 pins (0.00%)
  Error: power_report.tcl, 235 power_report: activity below 95.0% of pins (blocks: u_tile7)
  FAIL power report, see build/power/bad/power_report.log

With a SAIF that does not exist it stopped before reading the design::

  Error: power_report.tcl, 47 power_report: missing input build/power/activity/none.saif

4 Hold cells
------------

``make power-hold`` read the flat run's instance and pin tables and wrote
the generated table of hold cells in doc/power (scripts/power_hold.py).
The repairs' cells named hold* draw 3.03 mW in all. The 733 cells of each
tile between ``psum_in`` and the D pins of ``north_sum``, found on
``u_tile0``'s nets and summed by name, draw 0.0001 mW in ``u_tile0`` and
0.255 to 0.261 mW in each of the other tiles, 1.81 mW together.

::

  power_hold: 12243 hold cells, 3.034 mW, psum_in padding 1.810 mW, written to doc/power/power_hold.txt

The script failed, as it must, on an instance table cut to its first
999 rows ("no hold cell in u_tile0") and on one with two columns ("lacks
the columns instance, cell, internal_w, switching_w, leakage_w").

5 Not done
----------

The cause of the SAIF's lower activity on the SRAMs' read data (0.145 mW)
and on the top's registers (0.141 mW) against sign-off's activity was not
traced. Glitches, IR drop and the FF and SS corners are not analysed. The
SRAM power rests on the kit's views and the allowance, which are
estimates. The unit matching was read on the cell counts of each rule and
on spot checks of the largest rows, not cell by cell. The VCD was not read
by the script, so its VCD path is untested.

6 Release 1.5
-------------

The power targets take ``POWER_RELEASE=1.5`` for the power-recovery build.
Release 1.4 stays the default and keeps its folders and tables. The two
releases differ in the following settings of scripts/power.mk.

======================  ===================================  ====================================
Setting                 Release 1.4                          Release 1.5
======================  ===================================  ====================================
Core and tile levels    gemm_core_1200_metal,                gemm_core_1200_low_power,
                        gemm_tile_1200_spare                 gemm_tile_1200_low_power
Build folder            build/power                          build/power-1.5
Generated tables        doc/power                            doc/power_1_5, and power_release.txt
                                                             against doc/power
Limits (SRAM            tape-out core's                      gemm_core_1200_low_power's
allowance)
Missing netlists        made by their own targets            fail the target
Hold table              padding of psum_in required          padding of psum_in may be absent
======================  ===================================  ====================================

The tables of release 1.5 go to their own folder, so that release 1.4's
tables, which the release documents cite, are never overwritten. The
release 1.5 report needs the routed netlists ``6_final.v`` of both levels,
their sign-off runs in build/signoff (``parasitics/TT.spef``,
``activity/activity.tcl``, ``report.json`` and ``power/instances.tsv``), the
core's settings, the limits and release 1.4's group and unit tables. Once
both sign-off runs exist, this command makes every table::

  make power-report power-hold power-activity-tables POWER_RELEASE=1.5 \
      POWER_THREADS=2 POWER_SIM_THREADS=2 ACTIVITY_THREADS=2

The new clock gates of release 1.5 lie on the traced clock network and so
count with the clock trees, like release 1.4's gates. The tile's
``product_zero`` flags count with the PE product registers, and the pair
decoders' zero flags and the result path's and weight loader's new
registers count with their units by name. This was checked on a synthesis
of the patched copy in a scratch folder (the tile with the 1200 MHz tile's
settings, the top with release 1.4's), read in sta without parasitics or
activity, since no netlist of release 1.5 existed in the build. The result
is listed in the following table.

==========================================  =====  ===========================
Cells                                       Count  Unit
==========================================  =====  ===========================
``g_product[*].u_product_gate.u_icg``       4      tile clock tree
``product_zero[*]``                         4      PE product registers
``g_pair[*].u_decoder`` zero flags          6      pair decoders
``u_*.u_clock_gate.u_icg`` (SRAM wrappers)  10     top clock tree
``u_skid0_gate``, ``u_skid1_gate``,         3      top clock tree
``u_output_gate``
``u_word_gate``, ``u_held_gate``,           3      top clock tree
``u_shift_gate``
``u_result`` skid and output registers      390    result read path
==========================================  =====  ===========================

No register of that synthesis fell to the rest. The tile's rest held five
cells (a tie cell and scan output buffers) and the top's 91 unreached or
shared cells.

Release 1.4's tables were made again from this run's outputs with the
changed scripts (power_tables.py, power_hold.py and activity_tables.py,
the latter from run power_activity's SAIF and VCD), each into a scratch
folder, and all seven came out the same byte for byte as doc/power. ``make
power-activity`` now copies the kit's cell models for the three flavours
itself rather than taking those of the core's scan shift run. Run for
release 1.4 into a scratch folder at 2 threads, it gave the same cell
models, SAIF and VCD byte for byte in 35 s. ``make
power-report`` itself was not run again, since its two analyses would take
well over ten minutes at 2 threads. For release 1.5, ``make power-activity
POWER_RELEASE=1.5`` failed with ``FAIL power-activity: no
build/gemm_core_1200_low_power/6_final.v`` and ``make power-report
POWER_RELEASE=1.5`` with ``missing input
build/gemm_core_1200_low_power/6_final.v``, as they must before the layouts
exist. No figure of release 1.5 exists yet.
