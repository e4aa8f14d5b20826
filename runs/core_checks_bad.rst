Top floorplan check on a bad input
==================================

The floorplan check was run on a copy of the top's floorplan DEF spoiled on
purpose, under build/gemm_core/bad, to see the top's rules fail. In the
copy u_tile3 stood in R0, u_acc_b1 was mirrored so that its pins faced east,
the keep-out's M3 obstruction was removed, and u_tile7 was raised by 12 um.

::

  env SETTINGS=flow/gemm_core/settings.tcl LIMITS=signoff/gemm_core.limits.toml \
      RUN_DIR=build/gemm_core CHECK_KIND=floorplan \
      CHECK_DEF=build/gemm_core/bad/2_4_grid_bad.def \
      openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

The check ended with exit code 1 and these lines.

::

  FAIL the keep-out is open for routing on M3
  FAIL u_tile3 stands in R0, not MX
  FAIL channel of 14.142 um between u_tile6 and u_tile7
  FAIL u_acc_b1.u_macro has its pins on the east side, not west
  Error: check_floorplan.tcl, 480 check_floorplan: 4 failures on build/gemm_core/bad/2_4_grid_bad.def

R0 is an orientation that the settings allow for the SRAMs, so the general
macro rule passed u_tile3 and the top's own rule caught it. On the
unspoiled floorplan and on the database of global placement the check
passes.
