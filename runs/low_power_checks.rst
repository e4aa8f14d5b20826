Own checks of the power-recovery build
======================================

Run low_power_checks ran the project's own checks, hand-off views and
simulator runs of release 1.5 on the layouts of run power_goal (the
second build of both levels, flow of commit 7c5389f), in the working
build. The commands and their times are listed in the following table.

=============================================================================  ===========  ====
Command                                                                        Time         Exit
=============================================================================  ===========  ====
``make -k low-power-own-checks low-power-check-spares-bad THREADS=2``          26 min 35 s  2
``make low-power-views THREADS=4``                                             4 min 12 s   0
``make -k low-power-sim SIM_THREADS=2``                                        10 min 1 s   0
=============================================================================  ===========  ====

1 Own checks
------------

Every own check passed but the utilization of the tile's floorplan:

::

  utilization 61.03% (58% within 1 points) of build/gemm_tile_1200_low_power/2_4_grid.def
  Error: check_utilization.tcl, 45 check_utilization: 61.03% is more than 1 points from 58%
  utilization 52.98% (53% within 1 points) of build/gemm_core_1200_low_power/2_4_grid.def

The tile keeps release 1.2's outline, and the zero-operand gating adds
105 um2 to the synthesized cells (1,821.7 against 1,716.6 um2), so the
floorplan target cannot hold with both. The figures of the checks that
passed are listed in the following table.

=====================================  ==========================================
Check                                  Figure
=====================================  ==========================================
SLVT share, tile and core              7.51%, 5.56% (at most 32%)
Cells, all levels                      138,958 = 8 x 15,181 + 17,510
Static IR drop, tile, top, both        0.38%, 0.91%, 1.29% (1%, 2%, 3%)
Tile clock latency at SS               174.7 to 179.7 ps (150 to 230 ps)
Core insertion and skew at SS          437.1 ps, 70.7 ps (595 ps, 100 ps)
Adjacent tile clock pins at SS         2.1 ps (15 ps)
Flat timing, func, SS and FF           setup 28.4 ps, hold 6.0 ps at FF
Tile views against flat timing         4.6, 2.7, 1.6 ps at SS, TT, FF (10 ps)
Widest channel between tiles           2.190 um (10 um)
Spares, tile                           1.14% of logic area, reach 13.47 um (15)
Spares, core                           1.69% of logic area, reach 29.19 um (40)
Leakage recovery, tile and core        worst 85.9 and 172.0 ps against reserves
                                       of 76.0 and 136.1 ps
=====================================  ==========================================

The spare check failed the spoiled tile, as it must. The core's latest
register at SS is ``u_result.fetch_select[3]``, one of the result path's
registers that stand in tb/pending for the port skew.

2 Views
-------

Every view of ``build/views-1.5`` read back, and both reset ports read
pessimistic at SS, TT and FF (run reset_views, section 5).

3 Simulator runs
----------------

All 103 runs passed: the bench with the unit checks and the checks of the
new gates, random start states, late synchronizers, the pass count preset,
the 20 broken copies (each failed its check), and the four-state check on
the patched RTL and on the routed core and tile netlists. Release 1.3's
netlist failed the four-state check on its ID, as it must:

::

  ERROR 91.100 ns ID read 0000020c after both resets, expected 0000030c
  pass four-state on release 1.3's netlist failed, as it must

The tile's metal-only trial was not run again on this layout.

4 Second run, without the zero-operand gating
---------------------------------------------

The same checks ran again on the layouts of commit cd74296 (runs
zero_operand and port_lift), whose sign-off runs both ended SIGNOFF PASS,
in the working build. The commands and their times are listed in the
following table. Their exit status was not recorded, and their logs hold
no make error line.

=============================================================================  ===========  ====
Command                                                                        Time         Exit
=============================================================================  ===========  ====
``make -k low-power-own-checks low-power-check-spares-bad THREADS=6``          23 min 21 s  none
``make -k low-power-views THREADS=4``                                          5 min 27 s   none
RTL simulator targets, one by one (``SIM_THREADS=2``)                          9 min 18 s   none
=============================================================================  ===========  ====

Every own check passed, the floorplan's utilization with it:

::

  utilization 57.84% (58% within 1 points) of build/gemm_tile_1200_low_power/2_4_grid.def
  utilization 52.99% (53% within 1 points) of build/gemm_core_1200_low_power/2_4_grid.def

The figures of the checks are listed in the following table.

=====================================  ==========================================
Check                                  Figure
=====================================  ==========================================
SLVT share, tile and core              6.86%, 5.19% (at most 32%)
Cells, all levels                      126,991 = 8 x 13,618 + 18,047
Static IR drop, tile, top, both        0.40%, 0.89%, 1.29% (1%, 2%, 3%)
Tile clock latency at SS               169.3 to 175.0 ps (150 to 230 ps)
Core insertion and skew at SS          427.8 ps, 58.7 ps (595 ps, 100 ps)
Adjacent tile clock pins at SS         2.6 ps (15 ps)
Flat timing, func                      setup 26.0 ps at SS, hold 16.8, 14.0
                                       and 7.2 ps at SS, TT and FF
Tile views against flat timing         3.5, 2.2, 1.4 ps at SS, TT, FF (10 ps)
Widest channel between tiles           2.190 um (10 um)
Spares, tile                           1.22% of logic area, reach 13.31 um (15)
Spares, core                           1.71% of logic area, reach 29.73 um (40)
Leakage recovery, tile and core        worst 84.0 and 159.0 ps against reserves
                                       of 76.0 and 136.1 ps
=====================================  ==========================================

The spare check failed the spoiled tile, as it must, with its three FAIL
lines. Every view of ``build/views-1.5`` read back, and both reset ports
read pessimistic: the views' slack lies 7.6 to 7.9 ps under the core's own
at SS, 5.4 to 5.6 ps at TT and 1.7 to 1.8 ps at FF.

The simulator targets ran as ``make low-power-bench-sim``,
``low-power-checks-bad``, ``low-power-random-start``,
``low-power-four-state``, ``low-power-four-state-x``,
``low-power-late-sync`` and ``low-power-wrap`` (90 runs, each a pass line,
the nine broken copies each failing on its check), then, once the scan
cells and release 1.3's netlists were built,
``low-power-four-state-netlist`` (pass on the routed core) and
``low-power-four-state-netlist-bad`` (release 1.3's netlist failed, as it
must): 92 runs, all as they must be. ``make low-power-sim`` as one command
was not run here.

One of the core's three survivors of sign-off's draw, ``u_acc_b1``'s chip
enable stuck at 1 (``sram_256x128.v``, line 22), lies in the SRAM wrapper
that rank 1 changed. A hand-made copy with ``assign chip_enable =
reset_n;`` in ``sram_256x128.v``, run once on test=workload with the
unit checks and a trial version of ``tb/low_power_checks.sv`` whose SRAM
check read the wrapper's requests (a trial entry of ``make
low-power-checks-bad``; neither was kept), ended ``BENCH FAIL 8 errors, first at
45.482 ns: gemm_core_tb.dut.u_act_buf0.u_sram_enable_check: chip enable
high in a cycle with no access``: the unit check of the SRAM wrappers in
the locked ``tb/gemm_core_checks.sv`` catches it, which sign-off's mutant
runs do not read. The other two survivors, a bit of the skew feeder's
flight count and a swap gate's clock inverted in ``u_tile7``, lie in logic
that release 1.5 did not change, and were not run here.
