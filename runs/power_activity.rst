Workload activity of release 1.4
================================

Run power_activity simulated the bench's run test=workload on the routed
core of release 1.4 with all eight tiles as the routed netlist of release
1.3's tile, so that the power report can take the activity of the whole
core from one file. Sign-off's power check runs the top on RTL tiles and
counts each tile with the power of the tile's own run, whose activity came
from ``u_tile0`` alone.

The simulator read the top netlist ``build/gemm_core_1200_metal/6_final.v``,
the tile netlist ``build/gemm_tile_1200_spare/6_final.v``, the SRAM models
and bench of the patched copy (``make metal-sources``), and the cell models
of the core's scan shift run, with no cell delays, at a clk period of
0.833 ns and an hclk period of 2 ns. It wrote a SAIF of ``gemm_core_tb.dut``
and a VCD of the whole bench, with the following commands.

::

  make power-activity
  make power-activity-tables

The first took 25 s (24 s in the simulator, 4 threads), the second 42 s,
of which sta's read-back took about 13 s and the VCD's 97.7 million lines
most of the rest. The bench ended with BENCH PASS and the figures of
sign-off's RTL run.

::

  FIGURE accept_pct 96.2
  FIGURE cycles 1376
  workload: 1 jobs completed, 1547 cycles of clk
  BENCH PASS

1 Window
--------

Sign-off's power check takes an optional window from the configuration's
power section (``from_ns``, ``to_ns``), and the core's configuration sets
none, so its window is the whole run. Its workload_ns of 1289.151 ns is
the end of the run at ``$finish``. The SAIF's DURATION is 1,289,151 ps, and
the tables script fails where the two differ by more than 1 ps. The window
holds 1,547 clk cycles, as the bench counts them. A rising edge of clk falls
exactly on the end of the run and is not counted.

2 Annotation
------------

The SAIF needed two fixes before sta's ``read_saif -scope gemm_core_tb/dut``
found the netlists' pins. The simulator leaves every instance of a module
with a specify block out of its SAIF, which left out every combinational
cell of the kit. The run therefore reads a copy of the cell models without
their specify blocks, which ``-nospecify`` drops from the run anyway, and
the VCD of the run was the same byte for byte with either set of models.
The simulator also writes the escaped instance names of the netlist with
``\.`` and ``\$``, which sta does not match, so those two escapes are taken
out after the run. Brackets stay escaped, as sta names them. The read-back
after the TT Liberty of all three Vt, the two fakeram views, both netlists
and ``link_design gemm_core`` gave the figures in the following table.

=========================================  ====================  ======
SAIF                                       Pins annotated        Share
=========================================  ====================  ======
kit models as they are                     2,015 of 507,501      0.4%
models without specify, escapes kept       74,223 of 507,501     14.6%
models without specify, escapes removed    507,501 of 507,501    100.0%
=========================================  ====================  ======

Each tile's 60,394 pins were annotated in full. By hand, ``read_vcd -scope
gemm_core_tb/dut`` of the VCD also annotated all 507,501 pins, and
``report_power`` with only the two clocks defined gave group totals within
0.5% of each other from the two files. That comparison is no target.

3 Results
---------

Toggles are counted on each flop's output pin against clk cycles, with the
register groups found by the flop names of the netlists. The means of the
eight tiles and the top's groups are given in the following table.

=====================  =====  =================  =============
Group                  Bits   Toggles/cycle/bit  Bits toggling
=====================  =====  =================  =============
PE product (tile)      720    0.2772             100.0%
PE sum (tile)          1,152  0.3272             100.0%
Active weight (tile)   336    0.0029             69.9%
Shadow weight (tile)   192    0.0800             100.0%
Rest (tile)            368    0.2634             85.3%
Drain accumulator      1,108  0.3122             99.3%
Skew feeder            2,803  0.2969             100.0%
Activation write path  169    0.2674             90.5%
Weight loader          352    0.0940             93.8%
Result read path       416    0.0895             67.3%
Sequencer              82     0.0505             64.6%
Control                183    0.0077             41.0%
=====================  =====  =================  =============

``u_tile0`` is the least active tile. Its psum_in is tied to zero, so its
288 north_sum flops never change (rest 0.0374 against 0.2944 in
``u_tile7``), and its PE sums toggle at 0.3097 against 0.3272 to 0.3321 in
the other tiles. Sign-off's tile power, taken from ``u_tile0``'s activity
for all eight tiles, is therefore likely to understate the other seven.

The clock gates' enables were counted before each clk edge from the VCD's
values, with the SAIF's T1 share beside them. The eight tiles gave the same
counts, as listed in the following table.

===================================  ========  ===========  =============
Clock gate                           ENA high  GCLK pulses  ENA T1 share
===================================  ========  ===========  =============
u_feeder.u_clock_gate.u_icg (top)    77.31%    77.31%       77.28%
u_pipe_gate.u_icg (each tile)        76.41%    76.41%       76.38%
u_shadow_gate.u_icg (each tile)      16.55%    16.55%       16.54%
g_swap[0..3].u_swap_gate.u_icg       1.03%     1.03%        1.03%
===================================  ========  ===========  =============

The bench took 1,024 activation vectors and 384 weight words at the ports.
Of their 4-bit codes, the activations held 6.2% zero codes, 5.2% victims
and 4.6% outliers (11.5% zero values), and the weights 6.2% zero codes,
4.9% victims and 4.3% outliers (11.1% zero weights).

4 Bad inputs
------------

The tables target was run once on each of three spoiled input folders and
failed each time with exit status 2. A SAIF cut after 700,000 lines gave
``FAIL activity tables: ... ends inside 6 open groups, so the file is cut
short``. The SAIF with its escapes kept gave ``FAIL activity tables: pin
annotation under 95%: all 14.6%, u_tile0 21.0%, ...``. A folder without the
VCD gave ``FAIL activity tables: missing or empty input``. The simulation
target, given ``+watchdog_us=0.5`` behind the period into a scratch folder,
printed ``BENCH FAIL`` and failed with ``FAIL power-activity: test=workload
did not end with BENCH PASS``, although the simulator itself exited 0.

5 Not done
----------

No power figure was computed here, since the power report reads this
activity with its own constraints and parasitics. The run has no cell
delays, so glitches are not counted, as at sign-off. Flops on hclk are
counted against clk cycles like the rest. The VCD takes 518 MB in the build
folder. The step table of the tools' README does not list the new
simulator run yet.
