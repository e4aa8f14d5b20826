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
