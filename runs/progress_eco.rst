Release 1.1 ECO
===============

Release 1.1 adds PROGRESS as a functional ECO on release 1.0's final core
database. The patched RTL (``eco/progress/rtl.patch``) is synthesized with
the released core's settings, so that register names match. The stage
``7_1_patch`` then edits the released database, ``7_2_eco`` repairs timing
on extracted wires and ``7_3_fill`` fills and times the layout. The runs
below were made in the checkout's build folder at ``THREADS=8``, on release
1.0's database of run release (the same DEF as the release run's).

1 Netlist patch
---------------

``flow/gemm_core_progress/cones.py`` reads the patched netlist, the
released core's routed netlist and its DEF. Every net of both netlists is
simulated on the same 512 random words, with register and macro outputs and
input ports as free inputs, and each equal pair of words is then proved
equal by an SMT solver. An end point whose net differs, or that only the
patched netlist has, takes the patched netlist's cone, down to routed nets
that carry the same function. Routed nets with wires on M6 or M7 are reused
only where no gate can be copied in their place. Run progress_patch gave the
following figures (``patch.rpt``).

::

  changed end points       19
  new registers           108
  cells added             269
  routed nets reused       76
  end points proved     14706
  reused nets on M6/M7      1
  net pairs proved         71 of 86
  cells removed            35

The 19 end points are the 17 read data flops (``hrdata_q``), ``hresp_q``,
``hreadyout_q`` and the port buffer of ``hrdata[16]``, which was tied low.
The 35 removed cells are the old read data and response gates, 29 of them,
and six hold buffers in front of them. Random words alone missed six
changed end points in a first try, since a read of 0x18 needs a dozen bits
to line up. The proof on every pair found them. The sign-off check equiv
proves the final netlist equal to the patched synthesis (run
progress_full).

The patch was estimated at 400 cells before the layout, and the goal allows
twice that. The new registers are 17 Gray and 17 binary count flops, 34
synchronizer flops, 17 total flops, 17 base flops, the valid flag, bit 16 of
the read data, the select flop of 0x18, the two flops of the count reset
synchronizer and the drain's ``write_last``.

2 Placement, clocks, scan and routing
-------------------------------------

The new cells start at the mean place of the cells they share nets with,
except three groups that settings seed: the Gray and binary count beside
the drain's write register, and the synchronizer and total register beside
the read data flops. Only the 17 Gray bits then run the length of the core,
under the crossing bound of 941 ps. Legal placement moved no released cell
(every released cell was locked, and the stage stops if one moves).

Each new register takes its clock from the nearest released register of
the same clock, among those whose leaf net has fewer than 32 loads and no
wire on M6 or M7, and its scan enable the same way. The 70 new hclk flops
follow ``pass_count_q[6]`` in chain 8, and the 35 new clk flops follow a
feeder flop in chain 4, each synchronizer's second stage behind its first.
The data-phase select flop and the two reset synchronizer flops have
asynchronous clears and stay off the chains, as their released siblings do,
since ASAP7's scan flop has no clear. Scan can neither set nor observe
them, so stuck-at faults on their pins, on the select term of a held read
of 0x18 and on the count's reset are left to functional patterns. No fault
coverage was computed for either release.
The chain table of the patch stage gives chain 4 3,401 flops (inverted) and
chain 8 124, and ``make gemm_core_progress-scan-shift`` shifted 256 bits
through every chain with no error. With the released chain table it failed
on chains 4 and 8, as it must.

Slew and load on the new nets were repaired before routing with every
released cell and net held (97 buffers and resized new cells). The changed
nets lost their wires and were routed again, 610 in all.

3 Timing
--------

The figures of the flow's own timing on extracted wires are listed in the
following table, with sign-off's figures of release 1.0 and of the ECO
layout.

==============================  ==============  ==============  ==============
Figure                          Release 1.0     After patch     After 7_2_eco
==============================  ==============  ==============  ==============
SS setup WNS (flow)             85.5 ps         -56.3 ps        22.5 ps
FF hold WNS (flow)              14.7 ps         11.2 ps         11.2 ps
Ends under the setup margin     0               7               0
SS setup WNS (sign-off)         81.8 ps                         20.3 ps
FF hold WNS (sign-off)          14.0 ps                         9.6 ps
==============================  ==============  ==============  ==============

``7_2_eco`` resized seven new cells to mend the last setup misses, and
added, moved or rerouted nothing. The worst path at sign-off runs from the
count reset synchronizer's second stage through the count enable (fanout
36) into ``pass_gray_q[3]``, with 20.3 ps of slack at SS.

Two RTL changes came from the first layouts, each in its commit message.
The decoded total fed the read data flops through 16 gates of Gray decode,
a 17-bit subtraction and the read select, and missed hclk by 687 ps, so it
is registered (the lag bound became five hclk cycles). The next Gray word
was made through the same decode, an increment and the encode, and missed
clk by 364 to 714 ps, so a binary twin of the count gives it.

The first whole sign-off run on the ECO layout failed four checks, each
mended in the patch stage. New cells and nets were created with bare
brackets in their names, which the netlist and SPEF writers read as bus
bits, so 245 nets had partial parasitics and the IR run found no net
``u_pass_sync.stage1_q[5]``. ``u_drain.write_last`` took its clock and scan
enable from a register far away, since the list of candidates was cut at
400, and its pins read 110.6 ps of clock slew and 465 ps of scan enable
slew.

4 M6 and M7
-----------

The detailed router moves released wires to make way for new ones, and it
takes up every net with wires above its top layer. The tries to hold M6
and M7 unchanged are listed in the following table, with the count of
signal nets whose shapes on M6 or M7 differ from release 1.0's.

=============================================================  ===============  ============
Try                                                            Route            Nets changed
=============================================================  ===============  ============
top layer M5 for the detailed router                           32,337 left      all
released layers, changed nets on M2 to M5 guides               clean            736
as above, changed nets routed first (``-first_nets``)          clean            814
3,202 nets with M6 or M7 wires held as special nets            42 left          not written
as above, 864 nets over new cells left free                    clean            629
as above on the pin layers only, top layer M5                  9,843 left       not written
=============================================================  ===============  ============

Held nets crossed the new cells' pins on M2, and nets over the tiles need
M6 and M7, so no try both closed the route and held the layers. The layout
takes the second row, the simplest. The [frozen] table of the ECO
configuration therefore holds ports, pins, pin order, outline, placement and
clock tree, and not the layers. ``make progress-upper-layers`` compares the
layers itself: the 9,641 supply lines on M6 and M7 and the 19 signal nets
that cross the keep-out there are unchanged, and 736 of 3,397 signal nets
with shapes there differ. It failed, as it must, on a DEF with one M7
point of a keep-out crossing moved by 80 nm.

5 Sign-off
----------

Run progress_full (``signoff run signoff/gemm_core_progress.toml``) on this
layout gave the frozen check's figures: 474 cells added (377 of the patch
and 97 of its repair), 35 removed, none resized or moved, and 2,010 nets
rerouted, a count that takes in every net whose wires differ. Its verdict
and the other figures are in the release record.

Not run: gate-level simulation of the patch beyond sign-off's gatesim, a
flop that resolves late in the synchronizer (the simulator never does), and
the 17-bit wrap of the count.

6 Revision: M6 and M7 held
--------------------------

After run release_1_1, the ECO was changed so that M6 and M7 stay as
released (commits f9f27bc and c9f792c). The runs were made in the
checkout's build folder at ``THREADS=8`` (the tries at 6), on release 1.0's
database of run release.

Method (``flow/gemm_core_progress/hold.tcl``): every net with wires on M6
or M7 (3,202) is held as a special net, its shapes copied as special
wires and its own wire detached, while the changed nets are routed on M2
to M5, and takes its wire back after. The patch stage and the ECO stage
(``flow/gemm_core_progress/eco.tcl``, the released ECO stage with its
placement and routing commands wrapped) both do so. New and resized cells
are legalized with the held nets' shapes on M1, M2 and the vias from them
as placement blockages, and new cells are padded by a site on each side.
The stage stops if a changed net had wires on M6 or M7, or if a held shape
on the pin layers lies over a changed cell. The first stop was seen on a
copy of the patch stage that marked one held net as changed ("changed net
_0172_ has wires on M6 or M7"), the second on a try that ran setup repair
on placement wires, which resized a released cell under a held net.

Tries (run progress_hold), each judged by the router's violations and the
flow's timing after the ECO stage:

====================================================================  ===============  =============
Try                                                                   Route            SS setup
====================================================================  ===============  =============
all 3,202 nets held, new cells placed as before                       27 left          not timed
as above, cells padded by a site (no blockages)                       75 left          not timed
padded and kept off the held pin-layer shapes                         clean            17.4 ps [1]_
whole count seeded beside the drain's write register                  1,378 left       not timed
count seeded in the channel at (30, 335) um                           clean            -15.1 ps
count seeded in the channel at (30, 150) um, near the job crossing    clean            85.0 ps
====================================================================  ===============  =============

.. [1] with the ECO stage not yet holding the nets, so that its reroute
   changed 48 nets on M6 and M7.

The violations of the first try lay in one 12 x 14 um spot, where the
Gray count's 34 flops and their logic had been packed beside the drain's
write register, and 22 of the 67 nets named there were held. The channel
beside the drain is 50 to 70% full, against 5% further south. With the
count seeded at (30, 335) um, its carry logic settled 50 to 95 um south of
its flops, pulled by the job start and the count's other inputs, and the
ECO stage, now routing below M6, left the carry chain 15.1 ps short. Near
the job crossing, the count, its logic and the job start lie together, the
Gray word runs 150 um to its synchronizer, and the pass strobe is the one
net that runs the length of the core.

Figures of the last layout (patch and ECO stage reports, and run
progress_hold2, ``signoff run signoff/gemm_core_progress.toml`` on it):

::

  patch stage: cells added 377, repair cells 28, nets rerouted 537, nets held 3,202
  ECO stage: 1 buffer added, 1 cell resized, 2 nets rerouted; SS setup 84.9 -> 85.0 ps, FF hold 8.6 ps
  frozen: cells_added=406, cells_removed=35, cells_resized=0, cells_moved=0, nets_rerouted=712
  frozen layers V5, M6, V6, M7: 0 changes
  slack func: setup SS 81.6 ps, hold FF 8.0 ps
  flat func: setup SS 44.3 ps, hold FF 8.1 ps (make progress-own-checks)
  make progress-upper-layers: 9,641 supply lines, 19 keep-out crossings and 3,202 signal nets unchanged
  make gemm_core_progress-scan-shift: every chain shifted 256 bits, chain 1 3,401 flops (inverted), chain 8 124

Run progress_hold2 passed 30 checks and failed the record check, whose
setup slack was still 7929b3f's 20.3 ps; runs/signoff.csv was then set to
this run's figures. ``make progress-upper-layers`` now fails on any
changed signal net on M6 or M7, and failed on the layout of 7929b3f (736
of 3,397 nets). In ``make progress-own-checks`` every check passed but the
IR check, which stopped because the tile's sign-off report in that build
folder was dated before the tile's DEF; it was not run again in that
folder. ``make signoff`` from a clean checkout of commit 512193c (run
release_1_1b, record "Release 1.1 sign-off from a clean checkout, M6 and
M7 held") then made the same final DEF, ended SIGNOFF PASS for the ECO
configuration with the figures above, passed every own check, the IR
check among them, and wrote and read back the hand-off views of 1.1.
