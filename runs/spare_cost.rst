Spare gate cost at the reach
============================

The recovery margin of the tape-out build (Garret-GEMM core
specification, section 12) holds room for one spare gate that a later
metal-only change inserts into a recovered net. Run spare_cost measured
that gate's delay with ``openroad -exit scripts/spare_cost.tcl``. The script
builds two equal register pairs at SS, each with the same driver next to
the receiving register, and routes the second pair's net through one spare
placed up and right of the receiver at 18 um (15 um tile reach plus half a
cluster) and 43 um (40 um top reach plus half a cluster). Wires are the
layout tool's placement-based estimate with the platform's resistance and
capacitance. A second input of the spare or the driver is tied to the
value that passes the first (high for NAND and XNOR, low for XOR).

The first run, on commit 93da4b9, drove the net with an SLVT INVx2 alone.
The design review showed that recovery leaves RVT drivers (row U4), so the
script now times three drivers, and the run was repeated on the commit that
adds them. The added arrival at the receiving register is listed in the
following table (ps, worst of rise and fall).

=====================  ====================  ======  ======
Spare                  Driver                18 um   43 um
=====================  ====================  ======  ======
INVx2_ASAP7_75t_L      INVx2_ASAP7_75t_SL    27.9    60.8
BUFx2_ASAP7_75t_L      INVx2_ASAP7_75t_SL    43.5    76.3
NAND2x1_ASAP7_75t_L    INVx2_ASAP7_75t_SL    41.9    86.0
XOR2x1_ASAP7_75t_L     INVx2_ASAP7_75t_SL    55.7    97.2
XNOR2x1_ASAP7_75t_L    INVx2_ASAP7_75t_SL    51.7    84.7
NAND2x1_ASAP7_75t_R    INVx2_ASAP7_75t_SL    49.7    100.4
INVx2_ASAP7_75t_L      INVx1_ASAP7_75t_R     43.3    95.2
BUFx2_ASAP7_75t_L      INVx1_ASAP7_75t_R     60.7    113.5
NAND2x1_ASAP7_75t_L    INVx1_ASAP7_75t_R     59.1    124.3
XOR2x1_ASAP7_75t_L     INVx1_ASAP7_75t_R     76.0    136.1
XNOR2x1_ASAP7_75t_L    INVx1_ASAP7_75t_R     73.5    127.5
NAND2x1_ASAP7_75t_R    INVx1_ASAP7_75t_R     68.1    141.7
INVx2_ASAP7_75t_L      NAND2x1_ASAP7_75t_R   35.6    107.1
BUFx2_ASAP7_75t_L      NAND2x1_ASAP7_75t_R   60.9    113.7
NAND2x1_ASAP7_75t_L    NAND2x1_ASAP7_75t_R   51.2    113.9
XOR2x1_ASAP7_75t_L     NAND2x1_ASAP7_75t_R   75.9    136.1
XNOR2x1_ASAP7_75t_L    NAND2x1_ASAP7_75t_R   73.7    127.8
NAND2x1_ASAP7_75t_R    NAND2x1_ASAP7_75t_R   60.1    131.0
=====================  ====================  ======  ======

The LVT XOR behind an RVT x1 driver is the slowest case at both distances,
so it sets the reserve: 76.0 ps in the tile and 136.1 ps in the top. With
the largest gap of one endpoint to sign-off (8 ps tile, 13 ps top, design
review row U5) the margins were 84 ps and 150 ps, and with the larger gaps
of the first tape-out build (run spare_signoff) they are 92 ps and 181 ps. An RVT NAND2 costs 9.0
to 17.4 ps more than the LVT one behind an RVT x1 driver, which is why the
spare gates are LVT. The first run's margins (60 ps and 102 ps, from the
SLVT driver and the worst path's 4.3 ps gap) were too small and were not
used for a build.

Not measured: a routed detour (the estimate assumes a Steiner tree with
no detour), crosstalk, and spares driving more than one load. The gap term
is the only allowance for the first two.
