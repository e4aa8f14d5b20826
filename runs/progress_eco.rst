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
