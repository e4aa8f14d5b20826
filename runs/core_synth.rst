Top cell count by unit
======================

The top was synthesized once its RTL was complete, around the eight tiles
and ten SRAMs as hardened blocks (``make gemm_core-synth``). The tiles are
read as the timing view that the tile-views rule writes at SS from the
tile's placed database, and the SRAMs as the kit's views. The counts are
those of the netlist before the scan swap.

The cells of each unit are listed in the following table against the
planned counts of the specification, section 4. The skew feeder counts its
fifteen delay lines, and the top module's own logic counts the bank
address and enable selection that the top writes between its units.

=======================================  =======  =========  ========
Unit                                     Cells    Area um2   Planned
=======================================  =======  =========  ========
Skew feeder with its delay lines          3,084      849.4   3,500 to 5,500
Drain accumulator                         3,199      552.9   3,500
Result read path                          1,764      269.3   1,000
Weight loader                             1,068      172.9   1,300
Activation write path                       350       68.3     900
Sequencer                                   313       47.6     800
AHB-Lite registers                          191       30.5     900
Job crossing, control, synchronizers         52        8.7     300
Top module logic                          1,155       57.7
SRAM wrapper gates                           41        4.3
Total                                    11,217    2,061.5   17,000
=======================================  =======  =========  ========

The planned 4,800 cells of resets, clock gates and SRAM pin buffering are
mostly hold buffers, which come with the clock tree and are not counted
here. The flop count is 5,004. Synthesis estimated that the 941 ps clock is met
with 2 ps to spare, its latest path running from the drain's read register
to its write register. The top holds 66% of the planned 17,000 cells. With
eight tiles of 14,601 placed cells and the top's 21,637 placed cells (taps
and repair buffers included), the core holds about 138,000 cells against
the planned 209,000.
