Flow checks on bad inputs
=========================

The flow checks after global placement and the floorplan check were run on
inputs spoiled on purpose, to see each fail. The inputs were made from the
tile's own databases under build/gemm_tile/bad.

1 Flow checks
-------------

The constraints lost their south output delays and gained a false path
from a port that does not exist, and one cell's VDD pin was disconnected
from the database of global placement. The check ended with exit code 1
and these lines, among 580.

::

  FAIL constraint matches nothing: get_ports no_such_port
  FAIL check_setup: Warning: There are 288 output ports missing set_output_delay.
  FAIL check_setup: Warning: There are 288 unconstrained endpoints.
  FAIL supply pin g_row\[0\].g_col\[0\].u_pe._300_/VDD is not on a POWER net

A fakeram_256x64 placed in R90, unfixed and with its supplies open, gave
exit code 1 too.

::

  FAIL macro u_stray_macro is not fixed
  FAIL macro u_stray_macro stands in R90
  FAIL supply pin u_stray_macro/VSS is not on a GROUND net
  FAIL supply pin u_stray_macro/VDD is not on a POWER net

2 Floorplan check
-----------------

In a copy of the placed DEF, psum_out[5] was moved 0.48 um east and clk
8.5 um north. The check ended with exit code 1.

::

  FAIL clk lies 8.547 um off the middle of its edge
  FAIL psum_in[5] and psum_out[5] lie at different x

In another copy wgt_in[3] was moved to the west edge on M4, with the same
exit code.

::

  FAIL wgt_in[3] on west M4, not north M5
  FAIL wgt_in[3] and wgt_out[3] lie at different x
  FAIL wgt_in[3] lies outside PE column 0

Held as a floorplan, the placed DEF failed on utilization, and settings
that let signals route on M6 failed on the locked top layer.

::

  FAIL utilization 62.48% is not the target 58%
  FAIL routing layers M2-M6 reach above M5

3 Not checked
-------------

A macro outside the core and two overlapping macros were not tried, since
the tile holds none. The scan chain and keep-out checks are not written
yet.
