Sign-off of the 1200 MHz grade
==============================

Both grade levels were taken to GDS through the ECO stage and signed off
whole at 833 ps, the tile first. The first run of the core failed one
check, and three flow faults behind it were mended at their causes. The
second run passed. Every own check and the hand-off views were then run on
the signed-off layouts. The runs used the layout tool and sign-off at 8
threads in the project's build folder.

1 First sign-off run of the core
--------------------------------

The tile passed every check (28) once its figures were recorded in
``runs/signoff.csv`` (the first run failed only the record check, which
asks for that). The core's first run, on the layout of commit bb3c2cd,
passed 29 checks and failed electrical, with these items.

::

  fail slew/func/SS: 3 pins over; worst _7477_/A1 0.4851 ns (at most 0.32), u_control._036_/A1 0.4547 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready

The three pins are on one net, driven by an INVx1 of ``test_mode`` across
155 um. ``test_mode`` is held constant in every mode, and the layout
tool's limit counts and repairs pass over constant nets, so every stage
counted no violation there. Sign-off holds such nets to the limit too.

``res_ready`` had a buffer alone after the chain stage, but the setup
repair on global routes hung the load enable of ``u_result`` on the port
net ahead of it (``u_result._1804_``, from stage 5_1_groute on).

Reading the ECO stage's log for these showed a third fault. The stage looks
for a corners script beside the level's settings, and for the grade core
found none, so it timed the core without the tile and SRAM views
(``cell '*/fakeram_256x128' not found``). Its figures of run grade_trial
were therefore not sign-off's reading.

2 Fixes
-------

Commit cc4d99f made three changes, each behind a setting, so releases 1.0
and 1.1 rebuild byte for byte (tile and core DEFs d2cf9375 and 7f3af3ca
again).

- The ECO stage reads the base level's corners script (design(base_level))
  where the level has none of its own.
- The chain stage may hold every signal port's net once buffered
  (chains(hold_port_nets)), and the grade core does.
- The ECO stage may free inputs that the constraints hold constant while
  it counts and repairs limits (eco(free_inputs)). For the grade core it
  frees ``test_mode``. The stage then found the three pins, added one
  buffer, resized the inverter and rerouted two nets.

The second run passed every check (30), with the frozen table of ports,
pins, pin order and outline unchanged against release 1.1's core. Its
excerpt is ``signoff/reports/gemm_core_1200.txt`` and the tile's
``signoff/reports/gemm_tile_1200.txt``.

3 Figures
---------

The sign-off figures of both grade levels and of release 1.1 are listed in
the following table (setup at SS and hold at FF in func mode, power at TT
on test=workload).

=======================  ===============  ===============  ===================
Figure                   gemm_tile_1200   gemm_core_1200   Release 1.1 core
=======================  ===============  ===============  ===================
Period                   833 ps           833 ps           941 ps
Setup slack              30.6 ps          27.5 ps          81.6 ps
Hold slack               4.2 ps           9.0 ps           8.0 ps
Worst setup path         PE product to    res_ready to     res_ready to
                         sum[23]          skid_count[1]    outstanding[1]
Power                    7.68 mW          168.3 mW         156.7 mW
IR drop                  0.31%            0.88%            0.79%
Cells (placed)           14,161           18,581           21,861
SLVT share               9.22%            10.12%           0%
=======================  ===============  ===============  ===================

The project's own checks (``make grade-own-checks``) gave the following.

- Utilization at the floorplan 57.84% tile and 53.07% top; channels
  2.19 um; keep-out empty on M1 to M5; cells 131,869 (8 x 14,161 +
  18,581); IR 0.31% tile, 0.88% top, 1.19% together.
- Tile clock latency 157.0 to 161.4 ps at SS. Insertion 408.1 ps at SS,
  skew 23.1 ps at SS and 24.6 ps at FF, adjacent tile clock pins at most
  1.5 ps apart.
- Flat timing in func mode: setup 31.9 ps at SS, hold 5.6 ps at FF.
- Tile views against flat timing at the tile ports: 2.3, 1.4 and 0.8 ps at
  most at SS, TT and FF in func and capture mode (0.1 ps in shift, where
  the open timer passes no clock through the gates held open, as in
  release 1.1).

``make grade-gemm_tile-scan-shift`` and ``make grade-gemm_core-scan-shift``
shifted 256 bits through the tile's four chains and the core's nine with no
error. The grade tile's shift first failed on SLVT clock gates that the
shift bench had no model of (commit 2d4636d adds them). ``make grade-views``
wrote the grade's views into ``build/views-1.2`` and read them back.

4 Flow against sign-off
-----------------------

The stages before routing of the grade time on the Liberty tables alone,
with no crosstalk, share or stacked-input term and fixed port delays. The
flow's setup slack at SS at each stage is listed in the following table
against the sign-off figure of the final layout, for the grade and for
release 1.0, whose stages kept the layout tool's default aim (ps; a
positive gap reads more optimistic than sign-off).

==============  ==========  ==========  ==========  ==========  =========
Level           Placement   Tree        Global      Final       Sign-off
                                        route       (ECO)
==============  ==========  ==========  ==========  ==========  =========
gemm_tile_1200  35.8        27.7        22.3        31.4        30.6
gap             +5.2        -2.9        -8.3        +0.8
gemm_core_1200  62.0        49.6        34.5        31.8        27.5
gap             +34.5       +22.1       +7.0        +4.3
gemm_tile 1.0   28.5        29.9        29.1        43.9        42.5
gap             -14.0       -12.6       -13.4       +1.4
gemm_core 1.0   -24.7       -53.5       -17.4       85.5        81.8
gap             -106.5      -135.3      -99.2       +3.7
==============  ==========  ==========  ==========  ==========  =========

The placement figure times ideal clocks on estimated wires, so its gap at
the top comes mostly from the tree's latency that the port budgets count
from. From the tree on, the grade's stages lie within 22 ps of sign-off at
the top and 9 ps at the tile, where release 1.0's default aim read 99 to
135 ps low at the top. The final gap of 4.3 ps at the top is the flow's
extraction against sign-off's (no via resistance in the flow's,
runs/flow_timing.rst).

Not run: the shift and capture comparison of the flow's stages (the stages
time func mode only), and the gap on the first core run, whose ECO stage
lacked the views.
