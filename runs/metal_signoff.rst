Release 1.4 layout and sign-off
===============================

Run metal_signoff made release 1.4's change on the working build's copy of
release 1.3's final core (DEF sha256 7358d090, equal to run release_1_3's),
signed it off and ran the level's own checks. The stage is ``make
spare-gemm_core_1200_metal-metal THREADS=8``, the sign-off ``signoff run
signoff/gemm_core_1200_metal.toml -j 8`` into
``build/signoff/gemm_core_1200_metal_full``, and the checks ``make
metal-own-checks``, ``metal-check-spares-bad``, ``metal-paths``,
``metal-reach``, ``metal-scan-shift``, ``metal-views`` and
``metal-four-state-netlist``. The final layout is that of commit 5647672.

1 Nets of the change
--------------------

The change reads ten nets of the tape-out core (the header of
``tests/cases/metal_1_4.txt``). They were found by a scratch script, not
kept in the project, that simulated the routed netlist's logic cones with
random values on every register output and input port, using the
functions of the kit's Liberty cells, and compared each net with the RTL's
terms (``write_status``, the STATUS and ID selects of the read, the fabric
reset, ``hwdata[3]``). The same script checked the list's next-state and
read-data functions against the RTL over 2,048 random vectors. Neither is
a proof. Sign-off's equivalence check against the patched copy's
synthesis is the proof (section 3).

2 Runs
------

The layouts and sign-off runs are listed in the following table. The
stage routed only the changed nets and the ties that lost loads, with no
router violation, in about 30 s each time, and every cell and fill cell
kept its master, place and orient. The flow's timing after each stage was
69.4 ps of setup at SS and 10.9 ps of hold at FF.

======  ===========  =================================================  ==========================================
Layout  Connections  Result                                             Next step
======  ===========  =================================================  ==========================================
1       32           sign-off FAIL (21 min 17 s): crossings and         crossing entry names the layout's flop;
                     record; the FF view asks 8.6 ps of hold of         ``hwdata[3]`` through the cluster's XOR
                     ``hwdata[3]`` from the hclk pin (own timing        and XNOR
                     9.8 ps)
2       36           own timing 20.9 ps, view 19.6 ps for               buffer added in front, to test the cause
                     ``hwdata[3]``, on its old path into
                     ``pass_count_q[3]``
3       38           the same figures; the new path was not the limit   buffer taken out again
4       36           SIGNOFF PASS, 30 checks (18 min 41 s, with         own checks
                     ``--record``)
======  ===========  =================================================  ==========================================

The first run failed two checks. The crossing entry for ERROR's clear
named ``u_control.u_ahb_regs.error_q``, the register of the RTL, which
matched nothing in the layout, where ERROR is ``spare_0_reset_flop_hclk``.
The reset scheme then took that flop for the first stage of a reset
synchronizer:

::

  fail other/hresetn#2: hresetn, u_control.u_ahb_regs.error_q: matches no crossing that an earlier entry has not taken
  fail reset/rst_n: hresetn to spare_0_reset_flop_hclk: stage 1 of 2 (spare_0_reset_flop_hclk) must feed one flip-flop of its own clock and nothing else
  error run: runs/signoff.csv has no row for gemm_core_1200_metal: run once with --record, and commit it

With the entry on ``spare_0_reset_flop_hclk`` the crossing check passed 15
of 15 alone (``--only crossings``), and the later whole run wrote its
record row.

In the first layout ``hwdata[3]`` went straight from its hold delay cell
and buffer into the clear's NAND, and the new path into ERROR was short:
the views of that layout gave 9.8 ps of hold from the hclk pin at FF in the
core's own timing and 8.6 ps in the Liberty view, against 21.5 and 20.2 ps
in release 1.3 and the input stage's aim of 20 ps. The cluster's XOR and
XNOR, each with its other input on a tie so that it passes its first, put
37.1 ps on the new path. ``hwdata[3]`` then reads 20.9 ps in the own
timing and 19.6 ps in the view, both on its old path into
``pass_count_q[3]``, 0.6 ps less than in release 1.3. A spare buffer in
front of the two gates (layout 3) left both figures as they were, so it
was taken out, and the 19.6 ps of the view stands as a listed finding.
The net of ``hwdata[3]`` behind its buffer is one that the stage routed
again, which is the likely cause of the 0.6 ps; it was not traced further.

3 Sign-off
----------

The last run passed every check (excerpt in
``signoff/reports/gemm_core_1200_metal.txt``):

::

  PASS  equiv        6 of 6 items passed, 81 s
  PASS  frozen       5 of 5 items passed, 185 s
  PASS  crossings    15 of 15 items passed, 230 s
  PASS  goals        6 of 6 items passed, 0 s
  frozen figures: cells_added=0, cells_moved=0, cells_removed=0, cells_resized=0, nets_rerouted=26
  SIGNOFF PASS gemm_core_1200_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal release 1.3's core where the change could not move them:
setup 71.5 ps at SS (``res_ready`` to ``u_result.res_data[77]``), hold
8.1 ps at FF, 167.7 mW at TT on test=workload, IR drop 0.88% (VDD), and
11,757 cells in the patched copy's synthesis against 11,739 in release
1.3's.

4 New paths
-----------

``make metal-paths`` timed every path into the changed pins on sign-off's
extraction, in func mode, with the port budgets counted from the
constraints' reference registers. The results are listed in the following
table.

================================  ======================  ==========  ======================  ========
Pin                               Worst setup from        SS setup    Worst hold from         FF hold
================================  ======================  ==========  ======================  ========
ERROR's D                         ``hwdata[3]``           650.9 ps    ERROR itself            32.7 ps
ERROR's D, from ``hwdata[3]``     ``hwdata[3]``           650.9 ps    ``hwdata[3]``           91.1 ps
ERROR's set pin                   ``hresetn``             630.2 ps    none (no hold check     none
                                                                      on a reset path)
read data bit 3                   ``hready``              217.7 ps    ERROR                   64.2 ps
read data bit 3, ``hwdata[3]``    ``hwdata[3]``           525.1 ps    ``hwdata[3]``           113.2 ps
read data bit 8                   ``hready``              192.8 ps    ``data_select_q[0]``    66.4 ps
================================  ======================  ==========  ======================  ========

Counted from the hclk pin, the new path from ``hwdata[3]`` into ERROR has
37.1 ps of hold at FF in the core's own timing (section 2).

5 Own checks
------------

``make metal-own-checks`` passed every check in 1,173 s, on the changed
core with release 1.3's tile. Its figures are listed in the following
table, with release 1.3's from run spare_signoff.

==================================  ====================  ====================
Check                               Release 1.3           Release 1.4
==================================  ====================  ====================
Flat setup, hold (func, SS and FF)  +38.8, +6.5 ps        +38.8, +6.5 ps
Skew, insertion, adjacent (SS)      46.7, 416.6, 0.6 ps   46.7, 416.6, 0.6 ps
Tile views against flat             2.2, 1.2, 0.8 ps      2.2, 1.2, 0.8 ps
SLVT (tile, top)                    6.98%, 3.28%          6.98%, 3.28%
Cells                               134,073               134,073
IR (tile, top, both)                0.38, 0.88, 1.26%     0.38, 0.88, 1.26%
Recovered cells at sign-off         80.3, 139.0 ps        80.3, 139.0 ps
Spares left, share                  385, 1.62%            373, 1.57%
Reach of a full cluster (top)       28.8 um               60.6 um (reported)
==================================  ====================  ====================

The spare check read release 1.3's map with the change list applied: the
twelve taken spares stood on their listed nets and every other spare as
mapped. It reported clusters 0 and 2 as no longer full, 60.6 um from
``hresp_q`` to the nearest full hclk cluster, and six AHB-Lite
address-phase flops 40.2 to 44.0 um from cluster 2's hclk reset flop, the
only one left. These describe what is left and are not held (design
review, row W3). ``make metal-check-spares-bad`` ran the check with two
spoiled lists, and it failed both:

::

  FAIL the change list connects spare_0_nor2x1_6/Y twice (line 72)
  FAIL spare_3_nand2x1_5 differs from its map: '... A=spare_3_tie_low,B=spare_3_tie_high' against '... A=u_control.u_ahb_regs._095_,B=spare_3_tie_high'

The scan shift passed all nine chains with their release 1.3 lengths and
inversions, and the four-state check passed on the changed netlist and
failed, as it must, on release 1.3's (``ID read 0000020c after both
resets, expected 0000030c``). ``make metal-sim``, which runs these two
with the simulator runs of runs/metal_bench.rst on the committed patches,
passed all 83 runs in 425 s.

6 Views
-------

``make metal-views`` wrote and read back every view in
``build/views-1.4``, and the core's abstract equals release 1.3's byte for
byte. The core's Liberty views read ``hresetn`` 299.1, 214.5 and 171.8 ps
optimistic at SS, TT and FF against the core's own timing, and every other
port within 10 ps but ``hsize[1]``'s hold (25.9 ps pessimistic at SS), as
in release 1.3. The reset ports' arrival and required times of
``scripts/reset_ports.tcl`` are given in the integration notes, section
10.3.

Not run: a test that takes a spare scan flop, dynamic IR drop, test
pattern generation and antenna checks, as in release 1.3.
