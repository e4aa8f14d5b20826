Tile routed to GDS
==================

Run tile_route took the placed tile (``3_4_detail``, run tile_place) to a
routed, filled database, its GDS and its views, with the following
command, on eight threads.

::

  make gemm_tile-gds gemm_tile-views gemm_tile-image

The stages after placement are the scan chains with the port buffers
(``4_1_chains``), the clock tree with timing repair at SS and FF
(``4_2_tree``), global routing on M2 to M5 (``5_1_groute``), detailed
routing (``5_2_droute``) and fill (``6_1_fill``), whose database and DEF
become ``6_final``. From the tree on, every stage loads the SS and FF
corners together and reads the constraints with the tree built. The whole
chain from ``4_1_chains`` to the GDS took under a minute.

1 Stages
--------

The layout tool's figures after each stage are given in the following
table, for func mode. Up to global routing the wires are estimated, and
after fill they are extracted by the layout tool.

=============  =========  =========  =========  ======  ===========  ==========
Stage          WNS SS     Hold SS    Hold FF    Cells   Area (um2)   Util. (%)
=============  =========  =========  =========  ======  ===========  ==========
3_4_detail     28.5       -22.4                 14,601  2,072.9      62.5
4_1_chains     16.4       -2.5                  12,648  2,010.8      60.6
4_2_tree       29.9       22.9       6.9        14,705  2,234.5      67.3
5_1_groute     29.5       24.2       2.6        14,705  2,234.5      67.3
6_1_fill       61.1       21.2       3.8        14,705  2,234.5      67.3
=============  =========  =========  =========  ======  ===========  ==========

The chain stage removed the 2,750 tie cells of the scan inputs and added
408 input and 388 output buffers, so that every switching port meets one
buffer alone. Hold repair at FF then added 1,390 buffers at 464 endpoints,
most of them on the north register and weight stage 0, whose inputs carry
a minimum delay of -16 ps for a neighbour tile that launches early. That
is 6.2% of the area. The shift mode's hold, repaired with that mode's
constraints after the main mode, had no miss left.

Global routing ended with no overflow, the fullest layer being M3 at 19.9%
of its tracks and the tightest window at 65%. Detailed routing ended with
no violation and 48,589 um of wire, none on M1 or above M5.

2 Sign-off figures
------------------

A whole sign-off run on this layout ended SIGNOFF OPEN, with every check
passed except gatesim, which stands on the pending list as a fault of the
core's RTL and bench. Its setup and hold slack in each mode and corner are
given in the following table. The capture and shift modes run at 5 ns and
share the hold figures of the main mode. TNS was 0 everywhere.

=======  ======  ==============  =============
Mode     Corner  Setup WNS (ps)  Hold WNS (ps)
=======  ======  ==============  =============
func     SS      42.3            25.0
func     TT      287.4           14.0
func     FF      326.0           7.7
capture  SS      2,661.5         25.0
capture  FF      2,817.6         7.7
shift    SS      2,661.5         25.0
shift    FF      2,817.6         7.7
=======  ======  ==============  =============

The other figures of that run are given in the following table.

=========================  ================
Figure                     Value
=========================  ================
Die                        83.538 x 42.93 um
Cell area                  2,234.5 um2
Utilization                67.8%
Placed cells               14,705
Clock latency SS, TT, FF   179.5, 134.2, 108.9 ps
Clock skew                 12.4 ps
Router violations          0
DRC violations             0 (8,945 markers in stock rules)
IR drop                    0.30%
Power (workload)           6.91 mW
=========================  ================

3 Not checked
-------------

The views were written from the routed database, one corner in each
session, but the top does not read them yet, so flat timing across the
tile boundary was not run. The DRC deck ran on 36 of the die's 45 windows.
