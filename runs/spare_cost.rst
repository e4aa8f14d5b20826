Spare gate cost at the reach
============================

The recovery margin of the tape-out build (Garret-GEMM core
specification, section 12) holds room for one spare gate that a later
metal-only change inserts into a recovered net. Run spare_cost measured
that gate's delay with ``openroad -exit scripts/spare_cost.tcl`` on commit
93da4b9 with the script added. The script builds two equal register pairs
at SS, each with an SLVT INVx2 driver next to the receiving register, and
routes the second pair's net through one spare placed up and right of the
receiver at 18 um (15 um tile reach plus half a cluster) and 43 um (40 um
top reach plus half a cluster). Wires are the layout tool's
placement-based estimate with the platform's resistance and capacitance.
A spare's second input is tied to the value that passes the first (high
for NAND and XNOR, low for XOR).

The added arrival at the receiving register is listed in the following
table (ps, worst of rise and fall).

=====================  ======  ======
Spare                  18 um   43 um
=====================  ======  ======
INVx2_ASAP7_75t_L      27.9    60.8
BUFx2_ASAP7_75t_L      43.5    76.3
NAND2x1_ASAP7_75t_L    41.9    86.0
XOR2x1_ASAP7_75t_L     55.7    97.2
XNOR2x1_ASAP7_75t_L    51.7    84.7
NAND2x1_ASAP7_75t_R    49.7    100.4
=====================  ======  ======

The XOR is the slowest LVT spare at both distances, so it sets the
reserve: 4.3 + 55.7 = 60 ps in the tile and 4.3 + 97.2 = 102 ps in the
top, where 4.3 ps is the largest final-stage flow-to-sign-off gap of run
grade_signoff. An RVT NAND2 costs 7.8 ps more at 18 um and 14.4 ps more
at 43 um than the LVT one, which is why the spare gates are LVT.

Not measured: a routed detour (the estimate assumes a Steiner tree with
no detour), crosstalk, and spares driving more than one load. The margin's
4.3 ps is the only allowance for the first two.
