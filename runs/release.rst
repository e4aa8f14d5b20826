Release 1.0 sign-off from a clean checkout
==========================================

Run release was ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a fresh clone
of commit f01d797, with the build folder linked to an empty folder. It took
both levels from RTL through the ECO stage to GDS, ran the whole sign-off of
the tile and then of the core, the project's own checks and ``make views``.
It ran for 34 minutes. No step printed a failure and make reported no
error. The exit code itself was not captured.

1 Sign-off
----------

Both whole runs ended SIGNOFF PASS, and the record check found every main
figure within 2% of runs/signoff.csv, which run pre_release had written on
the same layouts from the working copy.

::

  SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS gemm_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst slacks of each mode and corner are given in the following table,
as setup / hold in ps.

=========  ========  ===============  ===============  ===============
Level      Mode      SS               TT               FF
=========  ========  ===============  ===============  ===============
gemm_tile  func      42.5 / 25.4      287.5 / 14.3     325.4 / 7.25
gemm_tile  capture   2660.3 / 25.4    2763.5 / 14.3    2816.5 / 7.25
gemm_tile  shift     2660.3 / 25.4    2763.5 / 14.3    2816.5 / 7.25
gemm_core  func      81.8 / 43.5      220.5 / 25.9     294.6 / 14.0
gemm_core  capture   576.6 / 43.5     695.4 / 25.9     759.8 / 14.0
gemm_core  shift     576.6 / 43.5     695.4 / 25.9     759.8 / 14.0
=========  ========  ===============  ===============  ===============

The core's worst setup path at SS runs from the ``res_ready`` port to
``u_result.outstanding[1]``, inside the port's 380 ps budget. It was
115.1 ps on the layout before the top's chains were restitched, where
synthesis of the top gave 11,269 cells instead of 11,295. The ECO stage
found nothing to repair at either level and passed both databases through
unchanged.

2 Own checks
------------

``make own-checks`` passed. Its lines were as follows. In shift mode flat
timing leaves every flop behind a clock gate untimed, as the record of the
tile views explains, so the shift-mode view comparison covers the ungated
ports alone.

::

  utilization 58.05% (58% within 1 points) of build/gemm_tile/2_4_grid.def
  utilization 53.00% (53% within 1 points) of build/gemm_core/2_4_grid.def
  widest channel 2.190 um (at most 10 um) between u_tile2 and u_tile3
  keep-out 30 x 30 um at the northwest corner: 0 cells and wires on M1,M2,M3,M4,M5 (at most 0) in build/gemm_core/6_final.def
  SLVT 0.00% of cells (at most 32%) in build/gemm_tile/6_final.def
  SLVT 0.00% of cells (at most 32%) in build/gemm_core/6_final.def
  cells 139162 = 8 x 14709 + 21490 (planned about 140000, 126000 to 154000)
  IR drop tile 0.30% (at most 1.0%), top 0.79% (at most 2.0%), together 1.09% (at most 3.0%)
  clock latency SS 162.1 to 171.2 ps (150 to 230 ps) at 2750 flops
  insertion SS 400.1 ps (at most 595 ps) at u_drain.acc_q[153]$_DFF_P_/CLK
  skew SS 38.8 ps (at most 100 ps) over 26936 compute flops
  adjacent tile clk pins SS 1.2 ps apart (at most 15 ps) at u_tile1 and u_tile2
  insertion TT 290.1 ps (at most 595 ps) at u_drain.acc_q[153]$_DFF_P_/CLK
  skew TT 25.9 ps (at most 100 ps) over 26936 compute flops
  adjacent tile clk pins TT 1.0 ps apart (at most 15 ps) at u_tile1 and u_tile2
  insertion FF 227.3 ps (at most 595 ps) at u_result.read_bank$_DFFE_PP_/CLK
  skew FF 22.9 ps (at most 100 ps) over 26936 compute flops
  adjacent tile clk pins FF 0.8 ps apart (at most 15 ps) at u_tile1 and u_tile2
  flat func SS: setup WNS 44.3 ps, hold WNS 26.1 ps (at least 0)
  flat func TT: setup WNS 218.4 ps, hold WNS 14.9 ps (at least 0)
  flat func FF: setup WNS 293.4 ps, hold WNS 8.1 ps (at least 0)
  flat capture SS: setup WNS 578.0 ps, hold WNS 26.1 ps (at least 0)
  flat capture TT: setup WNS 696.8 ps, hold WNS 14.9 ps (at least 0)
  flat capture FF: setup WNS 761.1 ps, hold WNS 8.1 ps (at least 0)
  flat shift SS: setup WNS 578.0 ps, hold WNS 43.6 ps (at least 0)
  flat shift TT: setup WNS 696.8 ps, hold WNS 26.5 ps (at least 0)
  flat shift FF: setup WNS 761.1 ps, hold WNS 14.7 ps (at least 0)
  tile views in func at SS against flat timing: 1.9 ps at most (at most 10 ps), 0 of 11968 slacks over, 0 unmatched, 0 timed by the view alone in shift
  tile views in func at TT against flat timing: 1.2 ps at most (at most 10 ps), 0 of 11968 slacks over, 0 unmatched, 0 timed by the view alone in shift
  tile views in func at FF against flat timing: 0.8 ps at most (at most 10 ps), 0 of 11968 slacks over, 0 unmatched, 0 timed by the view alone in shift
  tile views in capture at SS against flat timing: 1.9 ps at most (at most 10 ps), 0 of 11968 slacks over, 0 unmatched, 0 timed by the view alone in shift
  tile views in capture at TT against flat timing: 1.2 ps at most (at most 10 ps), 0 of 11968 slacks over, 0 unmatched, 0 timed by the view alone in shift
  tile views in capture at FF against flat timing: 0.8 ps at most (at most 10 ps), 0 of 11968 slacks over, 0 unmatched, 0 timed by the view alone in shift
  tile views in shift at SS against flat timing: 0.1 ps at most (at most 10 ps), 0 of 32 slacks over, 0 unmatched, 11656 timed by the view alone in shift
  tile views in shift at TT against flat timing: 0.0 ps at most (at most 10 ps), 0 of 32 slacks over, 0 unmatched, 11656 timed by the view alone in shift
  tile views in shift at FF against flat timing: 0.0 ps at most (at most 10 ps), 0 of 32 slacks over, 0 unmatched, 11656 timed by the view alone in shift

3 Views
-------

``make views`` wrote every hand-off view of both levels into
``build/views`` and read each back. The core's Liberty views against the
core's own timing gave these lines, where the reset ports read with more
slack in the view because their bound ignores clock latency, which a
Liberty check cannot carry. Beyond the resets the view lay between 19.9 ps
pessimistic (hold at ``hwdata[3]``, SS) and 1.9 ps optimistic (setup at
``scan_in[3]``, SS).

::

  abstract gemm_tile: 384 north and south pins at matching offsets
  check_abstract: gemm_tile views match the DEF
  abstract gemm_core: keep-out 30.000 x 30.000 um at the northwest corner obstructed on M1, M2, M3, M4, M5
  check_abstract: gemm_core views match the DEF
  check_gds: build/views/gemm_tile/gemm_tile.gds matches the DEF
  check_gds: build/views/gemm_core/gemm_core.gds matches the DEF
  flat netlist: 139172 leaf cells of 153 kinds, hierarchical 139172 with 8 tiles
  core view at SS against own timing: 257.6 ps at most, 8 of 796 slacks over 10 ps, 0 unmatched
  core view at TT against own timing: 185.7 ps at most, 7 of 796 slacks over 10 ps, 0 unmatched
  core view at FF against own timing: 148.7 ps at most, 3 of 796 slacks over 10 ps, 0 unmatched
  views-readback: every view of build/views read back

4 Not checked
-------------

The SRAMs have only a typical view and no layout, so every core figure that
rests on them is an estimate. Dynamic IR drop, antenna rules (the kit has
none) and test pattern generation were not run.
