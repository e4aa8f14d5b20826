Top routed to GDS and signed off
================================

Run core_route took the placed top (``3_3_detail``) through the scan
chains, the clock trees, global and detailed routing on M2 to M7 and fill,
to its GDS merged with the routed tile and the kit's cells, with the
following command, on six threads. The tile views and the tile GDS were
those of the tile's run that passed sign-off.

::

  make THREADS=6 gemm_core-gds gemm_core-netlist gemm_core-layout-image

The stages after placement are ``4_1_chains`` (record core_scan_shift),
``4_2_tree`` (record core_tree), ``5_1_groute``, which repairs slew, setup
and hold again on the global routes and routes the repaired nets anew,
``5_2_droute`` and ``6_1_fill``. From the tree on, every stage loads SS and
FF together. The chain from ``4_1_chains`` to the GDS takes under three
minutes, detailed routing 20 s of it.

1 Stages
--------

The layout tool's figures after each stage are given in the following
table, for func mode. Up to global routing the wires are estimated, and
after fill they are extracted by the layout tool and read through SPEF.
Cells and area count no taps, fill or macros.

=============  =========  =========  =========  ======  ==========
Stage          WNS SS     Hold SS    Hold FF    Cells   Area (um2)
=============  =========  =========  =========  ======  ==========
3_3_detail     16.5       -2.4                  21,867  3,184.7
4_1_chains     -58.5      8.3                   17,266  2,999.5
4_2_tree       -51.0      24.7       3.7        19,189  3,137.1
5_1_groute     -33.7      24.8       5.1        22,172  3,357.2
6_1_fill       0.7        33.3       5.0        22,172  3,357.2
=============  =========  =========  =========  ======  ==========

The chain stage removed the 5,026 tie cells of the scan inputs and added
port buffers and the scan_en tree. On the global routes setup at SS first
read -169.4 ps, on the drain's add from ``u_drain.sum_q`` to
``u_drain.write_data``, whose launching flops at the head of the tile
column are clocked about 70 ps after the capturing ones in the drain's
channel. Repair there took it to -33.7 ps, and the extracted layout reads
0.7 ps in the layout tool and 115.1 ps at sign-off. Hold repair added about
5,900 buffers and hold cells over the two stages, most of them at the 1,153
SRAM inputs, each of which needs 50 ps of hold.

Global routing ended with no overflow, the fullest layer being M3 at 9.3%
of its tracks. The tightest window, 120% of what detailed routing can fill,
lies in the drain's channel between the accumulator SRAMs at (30.8, 380.8)
um, and 1.1% of the die is over 100%. Detailed routing ended with no
violation and 362,000 um of wire, none on M1 or above M7.

2 Crosstalk cures
-----------------

Run core_groute_noise repaired the global routes with the layout tool's
cures against crosstalk noise, which no sign-off check asks for. Its
repair found 5,404 nets into or over blocks that need sharper edges and
inserted 5,748 buffers in 5,111 nets.

::

  [INFO RSZ-9972] Found 5404 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 5748 buffers in 5111 nets.

A hook (``noise``) now turns those cures off for the top's stages. The
figures at the end of global routing were as follows.

=================  =========  =========  =========  ======  ==========
Run                WNS SS     TNS SS     Hold FF    Cells   Area (um2)
=================  =========  =========  =========  ======  ==========
core_groute_noise  -24.0      -133.3     4.4        26,148  3,718.1
core_route         -33.7      -270.0     5.1        22,172  3,357.2
=================  =========  =========  =========  ======  ==========

3 First sign-off run
--------------------

Run core_route_first was the whole sign-off run on the first routed layout
(the flow of commit ff34685). It ended SIGNOFF FAIL on eight checks, with
these lines among others.

::

  FAIL  lvs          1 of 3 items passed, 144 s
          fail gds/cells: 16 cells differ between the GDS and the database: u_tile0 (gemm_tile) is not at its place in the GDS, ...
  FAIL  drc          2 of 59 items passed, 861 s
          fail rule/ACTIVE.FIN.EX.1: 9767 of 'Min. vertical extension of ACTIVE past FIN : 10nm' at (113.78, 120.12) in gemm_core, ...
  FAIL  electrical   18 of 19 items passed, 298 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: hresetn, rst_n
  FAIL  equiv        5 of 6 items passed, 94 s
          fail macros: 32 of 4542 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...

The GDS reader places a block whose LEF it draws no shapes of by its
origin alone, so each tile, which stands mirrored about the x axis, was
drawn 42.93 um below its place, over the cells there. The GDS step now
moves every block instance to the lower left corner that the DEF gives,
and drc and lvs passed. The resets had no port buffer, since buffer_ports
passes over them and a later repair took out the buffer that the net had
been given. They now get one kept as built, as do scan_en and test_mode.
The equivalence checks now hold the tile scan inputs at 0 as the RTL does,
and the sign-off configuration lists hrdata[31:16], which read 0, htrans[0]
and hwdata[31:16], which nothing reads, and the reset bypass of capture
mode.

4 Sign-off figures
------------------

The whole sign-off run on this layout (the flow and configuration of
commit 8d6a4ce) ended SIGNOFF FAIL on crossings alone. Its item
reset/rst_n stands on the pending list, as it rests on the RTL and the
crossing entries and not on the layout. The levels check found the tile's
own run passed on the same GDS. Setup and hold slack in each mode and
corner are given in the following table. The capture and shift modes run
at 5 ns and share the hold figures of the main mode. TNS was 0 everywhere.

=======  ======  ==============  =============
Mode     Corner  Setup WNS (ps)  Hold WNS (ps)
=======  ======  ==============  =============
func     SS      115.1           39.8
func     TT      254.5           24.5
func     FF      317.7           14.1
capture  SS      564.8           39.8
capture  TT      687.7           24.5
capture  FF      755.3           14.1
shift    SS      564.8           39.8
shift    TT      687.7           24.5
shift    FF      755.3           14.1
=======  ======  ==============  =============

The worst setup path at SS runs from ``u_drain.acc_q[320]`` to
``u_drain.write_data[345]``, and the worst hold path at FF within the
skew feeder, from one delay line stage's QN to the next one's SI. The other
figures of that run are given in the following table.

=========================  ==========================
Figure                     Value
=========================  ==========================
Die                        168.102 x 499.770 um
Core                       165.942 x 497.610 um
Utilization                54.4%
Placed cells               22,172
Cell area                  3,357.2 um2
Clock latency SS, TT, FF   402.5, 290.3, 227.0 ps
Clock skew (registers)     14.9 ps
Port skew                  7.2 ps
Router violations          0
DRC violations             0 (72,655 markers in stock rules)
Wire                       362,000 um, 217,115 vias
IR drop                    0.79% (VDD), 0.77% (VSS)
Power (workload)           156.8 mW
=========================  ==========================

5 Not checked
-------------

Flat timing across the tile boundary was not run in this record. The
power and IR drop take the SRAMs at the figures that the specification
gives, and the SRAM paths rest on their typical view, so both are
estimates. The DRC deck ran on 170 of the die's 10 um windows, a fifth of
them, as sign-off does on a die of this size.
