Bus input hold counted from the hclk pin
========================================

Release 1.2's integration notes give the hold slack of ``hready`` at FF,
counted from the core's hclk pin, as -27.9 ps in the grade's own timing and
-37.2 ps in its Liberty view, against -2.4 ps in release 1.1. Run input_hold
traced where that came from. It timed release 1.2's and release 1.1's
hand-off netlists, SPEF, tile views and SRAM views in ``sta`` at FF, func
mode, with each AHB-Lite input's minimum input delay set to 0 from the hclk
edge at the pin. A run on the grade's 5_3_eco extraction matched the
hand-off figures. The scripts were scratch scripts outside the repository
and were not kept.

1 Figures
---------

The worst register of each input is listed in the following table for a
few inputs (ps at FF; clock is the hclk arrival at the register, data the
input's arrival there, pin the slack counted from the pin).

===========  ==================  ======  ======  ======  ==================  ======  ======  ======
Input        Register, 1.2       Clock   Data    Pin     Register, 1.1       Clock   Data    Pin
===========  ==================  ======  ======  ======  ==================  ======  ======  ======
hready       data_select_q[3]    59.3    51.7    -27.9   data_select_q[6]    62.6    83.1    -2.4
hsel         data_read_q         59.4    53.7    -25.9   hreadyout_q         50.6    63.4    -7.4
hwrite       data_read_q         59.4    45.7    -34.0   hresp_q             50.6    59.0    -11.8
haddr[1]     data_select_q[5]    59.2    62.4    -17.1   data_select_q[6]    62.6    57.0    -28.5
hwdata[13]   pass_count_q[13]    59.7    37.6    -32.6   pass_count_q[13]    55.7    52.0    -18.0
===========  ==================  ======  ======  ======  ==================  ======  ======  ======

The -2.4 ps of release 1.1 was ``hready``'s alone. Release 1.1's worst input
was ``haddr[1]`` at -28.5 ps (-29.2 ps in its view), and 27 of its 31 timed
inputs were already negative from the pin. Release 1.2's worst was
``hwrite`` at -34.0 ps in its own timing and ``hready`` at -37.2 ps in its
view. The worst input thus moved by 5.5 ps (own) and 8.0 ps (view), not by
25 ps as the integration notes suggested.

2 Cause
-------

Over the 442 input-to-register pairs that both releases time, release 1.2
minus release 1.1 gives -19.0 ps of pin slack on average, of which the
clock's arrival makes +2.7 ps later and the data's -17.9 ps earlier. The
AHB-Lite registers stand farther from the hclk pin in release 1.2 (70.5 um
on average against 45.0 um), which with a busier root buffer adds 3 to 6 ps
of clock, but the data side dominates.

In release 1.1, 268 of the 442 paths passed through 48 hold cells, 20 of
them the first cell after the port, all from release 1.0's own flow. In
release 1.2, 4 paths have one. Release 1.0's stages ran the layout tool's
default aim, whose crosstalk term makes early edges arrive sooner, so its
hold repair padded these inputs against crosstalk that sign-off does not
count. Release 1.2's stages time as sign-off does and saw at least 14 ps of
hold from the reference register. Switching only the aim on release 1.2's
tree stage moved these inputs' hold from +14.3 to +41.6 ps down to -7.6 to
+4.7 ps. Sign-off passed in both releases, since it counts from the
reference register.

The run also showed that the core's ECO stage of release 1.2 read no tile
or SRAM view: it looked for the base level's corners script before the
level's settings were read. Its log holds no read of those views.

3 Fix
-----

The tape-out core pads every AHB-Lite input at its port until its hold at
FF, counted from the hclk pin, is 20 ps, above release 1.1's best input
(18.4 ps), in a stage of its own after the ECO stage (run spare_build,
section 2). A prototype of the same step on a copy of release 1.2's ECO
database, not filled or signed off, gave every input at least 20.1 ps in
``sta`` and 17.4 ps or more above release 1.1's figure in a rebuilt FF view,
and took the worst AHB-Lite setup slack at SS from 434.6 ps to 271.0 ps.
A repair by the layout tool against pin-referred minimum delays was tried
too, and padded the SS corner: AHB-Lite setup fell to 86 ps.

Not run: a chip-level check with the masters' real clock arrival.
