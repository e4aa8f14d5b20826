==============================
Garret-GEMM core specification
==============================

1 Overview
==========

Garret-GEMM is a weight-stationary matrix engine for 4-bit outlier-victim-pair
(OVP) operands, built on the ASAP7 kit for a 941 ps compute clock (1.0625 GHz)
at the slow corner. The core, ``gemm_core``, contains eight instances of one
hardened tile, ``gemm_tile``, and ten single-port SRAMs. Stacked, the tiles
form an array of 32 K rows by 12 columns (384 MACs) that takes one 32-element
activation vector per cycle and produces twelve exact column sums.

Activations, weights and results move through three valid/ready ports on the
compute clock. An AHB-Lite register port on an asynchronous 500 MHz fabric
clock starts a job and reports its end.

The core holds about 104,000 cells after synthesis and about 140,000 as
placed and routed: 8 x 11,546 tile cells and 11,217 top cells at first
synthesis (runs tile_cols12 and core_synth), and 8 x 14,705 and 22,061 as
routed (make check-cells). Section 5 derives the tile's size. The first
estimate of 209,000 cells is replaced by these counts. No logic was added
and no function was cut to change the size.

The ports, registers, data ordering and reset behaviour seen by the host are
specified in the Garret-GEMM interface document.

2 Number format
===============

Operands arrive as 8-bit pair codes. The low nibble holds element 2i and the
high nibble element 2i+1. The nibble 1000 marks a victim, which reads as zero
and turns the other nibble of the same byte into an outlier. Every element is
decoded to a signed 4-bit mantissa and a 3-bit shift, as given in the
following table.

=================  ================  =======================  ============  =========
Nibble             Other nibble      Value                    Mantissa      Shift
=================  ================  =======================  ============  =========
1000               any               0 (victim)               0             0
s e1 e0 m          1000              (-1)^s (2+m) 2^(e+2)     -(2+m) if s   e+2
                                                              else 2+m
other              other than 1000   two's complement int4    nibble        0
=================  ================  =======================  ============  =========

A byte of 1000 1000 therefore gives two zeros. As an example, the byte 0x8D
holds the victim in its high nibble and the outlier 1101 in its low nibble
(s = 1, e = 2, m = 1), so element 2i is -3 x 2^4 = -48 (mantissa -3, shift 4)
and element 2i+1 is 0.

Each product is (ma x mw) << (sa + sw). The ranges that size the datapath
are listed in the following table.

======================  =====================================  ==================
Quantity                Range                                  Width
======================  =====================================  ==================
Mantissa                -7 to 7 (normal), 2 or 3 signed        4 bits signed
Shift                   0 (normal), 2 to 5 (outlier)           3 bits
Element magnitude       at most 3 x 2^5 = 96
Product                 at most 96 x 96 = 9,216                15 bits signed
Column sum, 32 rows     at most 16 x 9,216 = 147,456           24 bits signed
Accumulator             sum over passes, modulo 2^32           32 bits, wrapping
======================  =====================================  ==================

The largest product is 3 x 3 << 10 = 9,216, which lies between 2^13 and 2^14
and so needs 15 bits with sign. The partner of an outlier is zero, so a pair of
rows contributes at most one outlier product (9,216), against 2 x 49 for two
normal products or 96 x 7 = 672 for an outlier meeting a normal element. The
16 pairs of a column give at most 147,456, which needs 19 bits with sign and is
carried exactly in the 24-bit sum. The accumulator adds the sign-extended
column sum of each pass modulo 2^32, starting from zero in pass 0. Sums of the
largest magnitude can pass 2^31 after 14,564 passes, and the result then wraps.

3 Operation
===========

A job computes C[M x 12] as the sum over P passes of A_p[M x 32] x W_p[32 x 12],
with M from 1 to 256 and P from 1 to 65,536. Software writes the pass length
and count and sets START. For each pass the host writes 24 weight words of
64 bits and M activation vectors of 128 bits, the two streams independent of
each other. The activation stream may run up to two passes ahead of the pass
being computed and the weight stream up to three. After the last pass the core
presents M x 3 result beats of 128 bits.

Pass 0 adds zero in place of an accumulator read. Pass p reads accumulator
bank (p+1) mod 2 and writes bank p mod 2, so the result of a job lies in bank
(P-1) mod 2. The bank that pass p writes is the one that pass p+1 reads. Each
macro has one port, so pass p+1 may read row 0 only after pass p has written
row M-1. If pass p reads row 0 in cycle r, it writes row M-1 in cycle
r + M - 1 + D, where D = 3 is the drain's read-to-write distance
(section 4). Passes therefore start at least M + D cycles apart.

The weights of pass p+1 are shifted into the shadow registers while pass p
computes, and the shift may begin only after every row has copied pass p's
weights into its active register. Counting cycle 0 as the pass's first
activation read, the pass's codes reach ``u_tile0`` in cycle 2, and the last
row to copy (row 3 of ``u_tile7``) copies at the edge that ends cycle 41.
The loader may start its weight-buffer reads in cycle 38, so that the first
shift lands at the edge that ends cycle 42, and it makes 2 x COLS = 24 reads
for the 16 shifts. A pass starts only when the weights of the pass before
it are fully loaded, so passes start

    max(M + 3, 2 x COLS + 39) cycles apart,

counted from first activation read to first activation read. At COLS = 12
the shortest spacing is 63 cycles. The weight reload sets the spacing below
M = 60, and the accumulator banks set it from M = 60 on.

The throughput case is one job of P = 16 passes of M = 64 vectors, with the
host always valid and results always ready. The two activation buffers fill
back to back with passes 0 and 1 (128 cycles). Pass 2 enters buffer 0 as soon
as pass 0 has been read, and from then on each pass is accepted at the rate
at which passes start, one per M + D = 67 cycles. Thirteen of the 15 pass
boundaries (those ahead of passes 3 to 15) thus add D idle cycles each to the
window from the first to the last accepted vector:

    rate = 1024 / (1024 + 13 x 3) = 1024 / 1063 = 96.3% (planned)

The requirement is at least 95%. The testbench's run test=workload measures
the rate and prints it as accept_pct. It accepted the 1,024 vectors in 1,064
cycles, 96.2%, one cycle more in all than planned. One further idle cycle at
each boundary would give 95.2% and two would give 94.0%, so no other bubble
is allowed at a pass boundary.

4 Top units and pipeline
========================

The top is synthesized flat around the tiles and SRAMs. Its units are
listed in the following table with their planned sizes and their cell counts
at first synthesis, before the scan swap (run core_synth).

===============================  ============================================  ================  ======
Unit                             Function                                      Planned cells     Cells
===============================  ============================================  ================  ======
AHB-Lite registers               ID, CTRL, STATUS, IRQ_ENABLE, PASS_LEN,       900               191
                                 PASS_COUNT, error responses, irq
Crossings and synchronizers      start request, status events, reset status    300               52
Sequencer                        job and pass control, bank selection,         800               313
                                 valid tokens, pass spacing
Activation write path            input register, ping-pong fill, act_ready     900               350
Skew feeder                      per-code delay lines with first-vector flags  3,500 to 5,500    3,084
Weight write path and loader     ping-pong fill, 64-to-96-bit gearbox, shift   1,300             1,068
Drain accumulator                input register, read register, 12 adders      3,500             3,199
                                 of 32 bits, write register
Result read path                 3:1 beat select, two-entry skid buffer,       1,000             1,764
                                 res_last
Top-module logic                 bank address and enable selection                               1,155
SRAM pins                        wrapper enable gates, hold buffers            4,800             41
Total                                                                          17,000 to 19,000  11,217
===============================  ============================================  ================  ======

In release 1.1 the AHB-Lite registers hold 277 cells and the new pass
crossing 186, and the top 11,710 in all, at synthesis of the patched copy
(run progress_synth). The top holds 66% of the planned 17,000 cells. The planned 4,800 cells of
the SRAM pins and resets are mostly hold buffers, which come with the clock
tree and are not in the count.

Skew feeder
-----------

The feeder delays pair code j of tile t by 5t + 2j cycles, which matches the
5-cycle latency of each tile and the 2-cycle step between its two decoders.
Each stage carries the 8-bit code and its first-vector flag. The delays of the
16 codes add up to 5 x 2 x (0 + 1 + ... + 7) + 8 x 2 = 296 stages, or
296 x 9 = 2,664 flops. ASAP7 flops have only an inverting output, so the lines
are written to let synthesis alternate the register polarity instead of adding
an inverter to every stage. The feeder's clock gate is open in each cycle in
which a code is in the read register and in the 37 cycles after it, the depth
of the longest line, and in the 37 cycles after each cycle of compute reset,
which flush the lines. It is closed in every other cycle, so the lines take
no clock edge while no code is in flight. At first synthesis the feeder holds
3,084 cells, 2,664 of them the delay-line flops (run core_synth).

Weight loader
-------------

Weight words arrive in the order in which they are shifted. The gearbox turns
the 64-bit words into 96-bit shifts (8 x COLS bits), two shifts from every
three words, so the 24 words of a pass give the 16 shifts. Shift s carries
pair row 15-s of all columns. The first pair row shifted (row 15) thus ends in the last stage of
``u_tile7``. The loader raises ``wgt_shift`` for one cycle per shift and feeds
``u_tile0``.

Read-add-write pipeline
-----------------------

The column sums leave ``u_tile7`` at the north end of the tile column, where
the drain's input register takes them. The drain reads the old bank two cycles
ahead of the column sums that meet the data in the adder. Its stages are the
SRAM read, the read register, the add (12 x 32 bits), the write register and
the SRAM write, so a row is written D = 3 cycles after it was read. No SRAM
output feeds logic in the cycle it appears except into a register.

Every data port registers its inputs at the first flop and drives its outputs
from flops. The exception is ``res_ready``, which drives the load enable of
the result output register directly (a tree of about 130 loads within the
533 ps inner budget, 425 ps in the 1200 MHz grade), so that a beat is
neither lost nor repeated.

Each of ``act_ready`` and ``wgt_ready`` is set from a count of the free rows
or words of its port's two buffers, which takes a transfer into account one
cycle after it, through the registered valid. Ready is set for the next
cycle while two or more are free, or while one is free and no transfer takes
it in the present cycle. From release 1.6 on, that last term reads
``act_valid`` and ``wgt_valid`` through logic, so that a high ready falls
only at a transfer edge or at a reset. Releases 1.0 to 1.5 clear the term
whenever ready is high, transfer or not, which the Garret-GEMM interface,
section 2, describes.

Latencies
---------

The latencies of the compute side at COLS = 12 are listed in the following
table, in clk cycles from the cycle in which the first event occurs to the
cycle of the second. A pass starts with its first activation read, and m is
a row of the pass.

======================================  ==================================  ======
From                                    To                                  Cycles
======================================  ==================================  ======
job start from the crossing             act_ready high                      2
last write into an activation buffer    first read of that buffer's pass    1
last read of an activation buffer       act_ready high again                1
pass start                              column sums of row m in the         45 + m
                                        drain's input register
pass start                              accumulator write of row m          46 + m
first activation read of the last pass  res_valid high                      M + 50
last result beat taken                  job end (``job_done``)              1
======================================  ==================================  ======

These figures were read from runs test=workload, test=passes and
test=random (seed 1) with a monitor of the core's internal signals added,
which is not part of the bench. The result latency held for every M in
those runs, from 1 to 256. In test=passes, passes of 1 to 20 vectors
started at least 63 cycles apart, passes of 64 vectors 67 cycles apart and
passes of 256 vectors 259 cycles apart.

SRAM model
----------

The kit's behavioural SRAM model ORs each write into the old word and starts
as X. Every simulation and every sign-off macro entry therefore uses the
project's own models of ``fakeram_256x128`` and ``fakeram_256x64``, with the
kit's module names and ports. Their rules are as follows:

* A write replaces the word.
* A read (ce_in = 1, we_in = 0) places the word on rd_out one edge later.
  A write makes rd_out X.
* An edge with ce_in = 0 makes rd_out X.
* An X on ce_in, or on we_in or the address while ce_in = 1, makes the whole
  array X. The array starts as X.

The wrappers ``sram_256x128`` and ``sram_256x64`` drive ce_in = read_en or
write_en and we_in = write_en. They hold ce_in low while the compute reset is
asserted, because the enables, address and write flag are unknown until
reset has acted, and out of reset they assert that read_en and write_en are
never high in one cycle. Read data is used only in the cycle after the read.

5 Tile
======

A tile holds 4 K rows by 12 columns of PEs. Columns per tile (COLS) is fixed
at 12. COLS sets the weight words per pass (2 x COLS), the gearbox width
(8 x COLS) and the beats and SRAMs per result row (ceil(COLS / 4)).

COLS was to be fixed after the first synthesis at the value from 8 to 14
whose tile cell count lies nearest 24,000. The tile was synthesized at four
values with ``make gemm_tile-synth PARAMS=COLS=N``, as the following table
lists.

=====  ===========  ======
COLS   Run          Cells
=====  ===========  ======
11     tile_cols11  10,630
12     tile_cols12  11,546
13     tile_cols13  12,525
14     tile_cols14  13,643
=====  ===========  ======

COLS = 14 comes nearest 24,000, but it needs four SRAMs a bank, twelve in
the core. The requirements fix two banks of three 256x128 accumulator SRAMs,
ten SRAMs in all, and three SRAMs of four 32-bit columns hold at most 12
columns. COLS = 12 is thus the largest value that keeps ten SRAMs.

The planned size follows from the PE. At first synthesis a PE holds 220
cells (run tile_cols12): 50 flops, 22 full adders, 43 inverters and 105
other gates. With 48 PEs, the two pair decoders (128 cells), the weight
chain and north register (886 cells) and the clock gates (8 cells), the
tile holds 11,546 cells, about 240 a PE. The scan swap keeps the count, and
the clock tree, hold and repair buffers take the routed tile to 14,705
cells. The first estimate of 24,000 cells a tile assumed about 500 cells a
PE, twice what the kit's cells give, since each flop bit is one cell and
each bit of the 24-bit sum adder one full adder or less. The top's own
logic came out at 11,217 cells against 17,000 planned (section 4). The
planned size of the core is therefore about 104,000 cells after synthesis
and about 140,000 as routed.

Each PE holds a shadow weight (half a pair code, 4 bits), an active decoded
weight (4-bit mantissa and 3-bit shift), a registered product and a 24-bit sum
register that adds the product to the sum from the row above. Two pair
decoders on the west edge decode the activation codes of rows 0 and 1 and of
rows 2 and 3 and broadcast each row's mantissa and shift to its 12 PEs. The
tile has no reset. Its state is data, and the top qualifies every output with
its own valid tokens.

Cycle contract
--------------

The top holds ``array_en`` high for the whole job. The pipeline gate passes
only the edges that end a cycle with ``array_en`` high, so while it is low the
decoders, active weights, products, sums and north register take no clock
edge and hold. With ``array_en`` high the tile behaves as follows, with edge
k ending cycle k-1:

* A code presented on ``act_code[8j+7:8j]`` in cycle n is taken by the
  decoder's input register at edge n+1. Row 2j's product register loads at
  edge n+3 and row 2j+1's at edge n+4.
* ``psum_in`` presented in cycle q enters the north input register at edge
  q+1. Row r's sum register loads at edge q+2+r, and ``psum_out`` is the row-3
  sum register, valid from edge q+5. North to south takes 5 cycles.
* The code of pair 1 of a vector follows its pair-0 code by 2 cycles, and
  ``psum_in`` arrives with the pair-1 code. The next tile's codes follow 5
  cycles later.

In the core, ``u_tile0.psum_in`` is zero and each further tile takes its
``psum_in`` from the tile below. The sums of a vector whose first code reaches
``u_tile0`` in cycle n are valid on ``u_tile7.psum_out`` in cycle
n + 35 + 2 + 5 = n + 42.

The weight chain runs through two pair stages a tile. When ``wgt_shift`` is
high in cycle s, stage 0 takes ``wgt_in`` and stage 1 takes stage 0 at edge
s+1, and ``wgt_out`` is stage 1. Stage j holds the pair code of rows 2j (low
nibble) and 2j+1 (high nibble) for each column. Shifting does not depend on
``array_en``. In the core, ``u_tile0.wgt_in`` comes from the loader and each
further tile takes ``wgt_in`` from the tile below.

The first-vector flag ``act_first[j]``, presented with a code in cycle n,
makes row 2j decode its shadow into its active weight at edge n+2 and row
2j+1 at edge n+3. The products of that code (edges n+3 and n+4) use the new
weights, and those of the vector before it use the old ones. The odd row
swaps one cycle after the even row so that the last vector of a pass keeps
its weights when passes abut. Active weights change only at a rising edge of
clk, never at a falling one. The weight pair code is decoded by the rules of
section 2.

Tile ports
----------

The tile's ports are listed in the following table, in the tile's own frame.
Column c of a bus lies in bits [24c+23:24c] of the sums and [8c+7:8c] of the
weights.

==============  =====  ============  ======  ==========================================
Port            Dir    Width         Edge    Function
==============  =====  ============  ======  ==========================================
clk             in     1             west    compute clock
act_code        in     16            west    pair codes, rows 0 and 1 in [7:0],
                                             rows 2 and 3 in [15:8]
act_first       in     2             west    first vector of a pass, per pair code
array_en        in     1             west    clock enable of decoders, active weights,
                                             products, sums and north register
wgt_shift       in     1             west    weight chain shift
scan_en         in     1             west    scan enable and clock gate test enable
scan_in         in     4             west    scan chains (stitched after placement)
scan_out        out    4             west    scan chains (tied to 0 in RTL)
psum_in         in     24 x COLS     north   partial sums in
wgt_in          in     8 x COLS      north   weight chain in
psum_out        out    24 x COLS     south   partial sums out
wgt_out         out    8 x COLS      south   weight chain out
==============  =====  ============  ======  ==========================================

6 Memories
==========

All ten SRAMs are the kit's single-port macros behind the wrappers. Their
roles are given in the following table.

==============================  ===============  =================  ==================================================
Instances                       Macro            Outline (um)       Role
==============================  ===============  =================  ==================================================
u_act_buf0, u_act_buf1          fakeram_256x128  16.72 x 84         activation ping-pong, pass p in buffer p mod 2,
                                                                    rows 0 to M-1
u_wgt_buf0, u_wgt_buf1          fakeram_256x64   16.72 x 42         weight ping-pong, pass p in buffer p mod 2,
                                                                    words 0 to 2 x COLS - 1
u_acc_a0 to u_acc_a2            fakeram_256x128  16.72 x 84         accumulator bank A (0)
u_acc_b0 to u_acc_b2            fakeram_256x128  16.72 x 84         accumulator bank B (1)
==============================  ===============  =================  ==================================================

SRAM b of a bank holds columns 4b to 4b+3 of every row, column 4b+i in bits
[32i+31:32i]. The macro inside each wrapper is named ``u_macro``. Its chip
enable (ce_in) is high only in a cycle in which the wrapper reads or writes,
and low in every other cycle and throughout the compute reset. The macros
have a single typical Liberty view, so their paths carry the 10% derate for
typical-only views and every figure that rests on them is an estimate. Their
inputs need about 50 ps of hold at every corner, and all their pins lie on one
edge on M4.

7 Clocks, resets and modes
==========================

Clocks
------

The two clocks are listed in the following table. They are asynchronous in
every mode.

=======  =======  =========================  ===================================================
Clock    Side     Period                     Domain
=======  =======  =========================  ===================================================
clk      west     941 ps (5.0 ns in test)    data ports, sequencer, feeder, loader, drain,
                                             tiles, SRAMs
hclk     south    2.0 ns (5.0 ns in test)    AHB-Lite registers, irq
=======  =======  =========================  ===================================================

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain. Each
asserts asynchronously and deasserts through a two-stage synchronizer of its
own domain, and each is also crossed into the other domain. The compute
domain's reset is asserted while either pin is low, so a fabric reset also
aborts a running job. The fabric domain derives a second level, compute in
reset, from ``rst_n`` through its own synchronizer (asserted at once, released
after two hclk edges).

A compute reset alone aborts the job, holds ``act_ready``, ``wgt_ready`` and
``res_valid`` low and leaves the SRAM contents undefined. If a job was running,
the fabric then clears BUSY and sets ABORTED. A fabric reset alone returns
every register to its default without setting ABORTED, and the crossed reset
aborts the compute side. With both asserted, the core ends in the state that
the fabric reset alone leaves. The fabric registers are reset by ``hresetn``
only. The crossing state of both domains (request and event toggles and their
detectors) is cleared by either reset, so a reset alone raises no event.

ASAP7 scan flops have no asynchronous reset, so the logic takes synchronous
resets from the synchronizers. Only the synchronizers, the AHB-Lite
address-phase record and HREADYOUT flops, and the port ready and valid output
flops use an asynchronous reset, and these stay out of the scan chains. In
release 1.4 the STATUS.ERROR flop is also cleared by ``hresetn`` directly,
so that an ERROR response in the first cycle after the release is recorded.

AHB-Lite releases HRESETn after a rising edge of HCLK. ``hresetn`` is
therefore required to be released synchronously to ``hclk``, within the
port's input budget of 1.0 ns after the edge, since it clears the
address-phase record and HREADYOUT flops directly. Its assertion may be
asynchronous. ``rst_n`` reaches flops only through synchronizers and may be
released at any time. The testbench releases ``hresetn`` 0.25 ns after a rising edge of
``hclk``. A release on the edge itself left the flops that ``hresetn``
clears directly split between two cycles in one of the simulators.

Crossings
---------

START crosses from the fabric to the compute domain as a toggle request. The
compute side captures PASS_LEN and PASS_COUNT once, when the request arrives.
The fabric holds both stable, since writes to them are refused while BUSY.
DONE crosses back as a toggle event. ABORTED does not cross, because it is set
in the fabric from the compute-in-reset level while BUSY.

BUSY, ABORTED and the CTRL-write error decision read the compute-in-reset
level through two further hclk flops, so all three see the same value in the
same cycle. The received event toggles are delayed two cycles longer than
that level, so a toggle that the compute reset clears is masked and raises no
event. The first AHB-Lite address phase after ``hresetn`` rises is recorded by
flops reset directly by ``hresetn``, and its data phase waits until the
synchronized fabric reset has ended.

Pass count
----------

PROGRESS.PASSES (Garret-GEMM interface, section 3) is built from a pass count
that crosses from clk to hclk as a Gray code. The drain raises a pass-written
strobe in the cycle whose ending edge writes the last accumulator row of a
pass, and at that edge the compute side advances a 17-bit Gray count of
every pass written since the last fabric reset. The count is not cleared at
a job start, nor by a compute reset alone, so the crossing word changes in
exactly one bit at an edge that writes a pass and in none at any other edge.
Only the fabric reset clears it, through a synchronizer of ``hresetn`` in
the clk domain, while the fabric side is itself in reset.

The fabric synchronizes the 17 bits in two flops each, with no clear, and
decodes them to a binary total in a register of its own, so that the read
path holds only the subtraction below and the read select. Release 1.7
takes the decoded total to the read path without that register, its
decoding chain cut in two so that decode, subtraction and read select fit
one hclk cycle. An accepted START copies that total into a
base register and sets a valid flag, and PASSES reads the total less the
base, modulo 2^17, while the flag is set, and 0 before. The fabric reset
clears the flag. The base is taken while no pass can be written, because
START is refused while BUSY and while the compute side is seen in reset,
and the last pass of a job, aborted or done, was written at least five hclk
cycles earlier. The difference thus counts exactly the passes of the
current job. P is at most 65,536, below the count's range of 2^17.

A synchronizer flop that samples a changing bit settles to the old or the
new value. Since only one bit changes, the decoded total is the count
before or after the pass, never a third value. The strobe is gated by the
compute reset, which the SRAM wrappers also use to drop the macros' enables
from the moment it asserts, so a pass whose last row is not written is not
counted. That reset asserts asynchronously, so at the edge where it meets
the strobe both the row write and the count may or may not take place, and
each flop that the strobe loads may take its new value or keep its old one
on its own. In release 1.6 the Gray word is the only state that the
strobe loads, and its next value is decoded from the word itself, so it
differs from the present one in one bit: the count either takes the pass or
does not, and stays the code of a count that it held. In release 1.7, the
tape-out core mended in metal, the strobe loads one flop alone,
``pass_taken_q``, which takes it or not, and the count and its binary twin
take the pass from that flop at the next clk edge, both or neither, so the
Gray word stays the code of the twin. The argument holds at the register
level; whether the gates in front of a flop whose value does not change
stay free of a glitch while the strobe falls is not analysed (in release
1.7 that flop is ``pass_taken_q`` alone). In releases 1.1 to 1.5 the strobe also loads a binary twin of the
count, from which the next Gray word is taken, so a reset at that edge can
leave the twin and the Gray word apart, and PASSES is wrong from then on
until the fabric reset (their release documents give the case).

An assertion in the pass crossing checks in every simulation that the
crossing word changes in at most one bit at each clk edge outside test
mode, from the first edge at which it is known, and the fabric reset is its
only exception. A check bound to the pass crossing in the project's own
simulator runs of release 1.6 compares, at every edge with the strobe high,
the whole state that the strobe loads with the pass and without it, and
fails where the two differ in more than one bit. In release 1.7's runs it
binds ``pass_taken_q`` as that state, so there it holds by the RTL's
structure and tests nothing further.

The lag of PASSES behind the compute side is bounded as follows. Let the
clk edge that writes the last row of pass p change the Gray word, and let e1
be the next hclk edge. The constraints bound every path from clk to hclk to
941 ps, less than an hclk period less a flop's setup time, so the new word
is at the first synchronizer stage before the setup window of e2. That stage
takes it at e1, or at e2 where it arrives within the setup window of e1 or
the flop resolves to the old value. The second stage holds it after e2 or
e3, and the total register after e3 or e4. A read returns the total
register's value as it stood before the edge that ends its address phase,
so a read whose address phase ends at e4, or e5 in the late case, counts
pass p. PASSES therefore trails the compute side by at most five hclk
cycles (10.0 ns).

In release 1.7 the Gray word changes at the clk edge after the one that
writes the last row, one clk period later, and so before e2 where the clk
period is at most the hclk period, and the read path decodes the second
stage with no total register. Counted from the
first hclk edge after that later clk edge, which is e1 or e2, the second
stage holds the word after the second or third edge, and a read counts
pass p whose address phase ends at the third edge, or the fourth in the
late case: at e4, or e5, at the latest, the same bound at such periods. Run
test=progress with every synchronizer free to resolve late passed on
release 1.7's copy (run metal_mend).

The DONE event of a job leaves the compute side when its last result beat
is taken, which is after the last pass was written. On the fabric side it
passes two synchronizer stages, the detector, a mask stage and the STATUS
flop, so STATUS.DONE is set at the fifth hclk edge after the clk edge that
follows the last beat, counting the first hclk edge after that clk edge as
the first, or at the sixth where that clk edge falls within the setup and
hold window of the synchronizer's first flop. A read whose address phase
ends at that edge is the first to show DONE. The last pass reaches PASSES by the
fifth such edge at the latest, so the first STATUS read that shows DONE is
never ahead of PASSES = P. In fact the last result beat is taken at least
eight clk cycles after the last row is written (M = 1), seven after the
Gray word changes in release 1.7, so PASSES leads DONE by two hclk edges
or more.

Reset paths outside the synchronizers
-------------------------------------

Each reset reaches its own synchronizers and, through their outputs, the
flops of its domain. Three groups of flops are also reached by a reset in a
way that none of the sign-off command's standard crossing schemes
describes. The scheme ``reset`` requires the raw reset to reach
synchronizer chains only, and in all three groups a reset reaches other
flops, directly or through a synchronizer's asynchronous clear and a gate.
They are therefore listed as scheme ``other`` in the sign-off configuration,
which the command takes on their reason without a structural check. Each is
described in the following table together with the bench runs that exercise
it.

==================  ========================================  ====================================  ===================================  ========================
Reset               Flops reached                             Assertion                             Release                              Bench runs
==================  ========================================  ====================================  ===================================  ========================
``hresetn``         AHB-Lite address-phase record             the pin's port buffer drives the      required synchronous to ``hclk``     test=reset_fabric,
                    (``data_read_q``, ``data_write_q``,       flops' asynchronous clear, so they    (section above) and timed as a       test=reset_both,
                    ``data_select_q``), ``hreadyout_q``       clear at once                         maximum delay of one ``clk``         test=regs
                    and ``hresp_q``                                                                 period of the mode
``rst_n`` and       ``act_ready``, ``wgt_ready`` and          the compute synchronizer              ``compute_rst_n`` rises after two    test=reset_compute,
``hresetn``         ``res_valid``                             ``u_compute_reset`` clears at once    ``clk`` edges, so the flops leave    test=reset_fabric,
                                                              through its asynchronous clear, and   reset on a ``clk`` edge              test=reset_both
                                                              its output drives the flops'
                                                              asynchronous clear through the
                                                              test-mode bypass gate
``rst_n``           fabric side of the job crossing           ``u_compute_view_reset`` clears at    ``crossing_rst_n`` rises after two   test=reset_compute,
                    (``request_toggle_q``, both stages of     once and ``crossing_rst_n`` drops,    ``hclk`` edges, so the flops leave   test=reset_done,
                    ``u_done_sync``, ``done_seen_q`` and      asynchronously to ``hclk``. These     reset on an ``hclk`` edge            test=reset_start
                    both ``done_event`` stages)               flops take it as a synchronous
                                                              clear on the next ``hclk`` edge
==================  ========================================  ====================================  ===================================  ========================

The first group is what AHB-Lite requires of a slave, so that an address
phase in the first cycle after the release is recorded. The second holds
every port's handshake low from the moment a reset asserts, as the
interface requires. In the third, a clear that arrives close to an
``hclk`` edge can clear the detector's flops on different edges and show a
false DONE event for one cycle. The two cleared stages behind the detector
mask it (section above). test=reset_compute steps the assertion of
``rst_n`` in 20 ps steps across an ``hclk`` edge, and test=reset_done
asserts it at 40 times spread over the crossing of a DONE event. None of the three is checked
for its structure by the sign-off command, and the bench runs above are
their only check.

Minimum reset length
--------------------

A reset pin must stay low until the flops it clears have been cleared and the
cleared crossing state has passed the detectors of the other domain. The
chains are counted below in series, with one cycle of each clock added for the
unknown phase of the pin against that clock. This overstates the need, since
every synchronizer output asserts at once. The stages are listed in the
following table.

========  ==================================================  ================  =========
Reset     Stage                                               Cycles            Time (ns)
========  ==================================================  ================  =========
rst_n     compute synchronizer, compute logic and DONE        2 clk             1.88
          toggle cleared
rst_n     DONE toggle receiver, mask delay and detector       2 + 2 + 1 hclk    10.00
rst_n     compute-in-reset synchronizer and two further       2 + 2 hclk        8.00
          flops (alongside the receiver)
hresetn   fabric synchronizer, fabric logic and START         2 hclk            4.00
          toggle cleared
hresetn   START toggle receiver and detector                  2 + 2 clk         3.76
hresetn   pass count reset synchronizer and Gray count        2 + 1 clk, then   8.82
          cleared, then the pass count synchronizer and       3 hclk
          the total register
either    phase allowance                                     1 clk + 1 hclk    2.94
========  ==================================================  ================  =========

For ``rst_n`` the compute side clears in 2 clk, and the cleared DONE toggle
then passes the fabric's receiver in 5 hclk, while the compute-in-reset level
reaches BUSY and ABORTED in 4 hclk alongside it. With the phase allowance this
gives 1.88 + 10.00 + 2.94 = 14.8 ns. For ``hresetn`` the fabric side clears in
2 hclk and the cleared START toggle then passes the compute receiver in 4 clk,
giving 4.00 + 3.76 + 2.94 = 10.7 ns. The cleared pass count reaches the
fabric's total register in 2.82 + 6.00 ns, 11.8 ns with the phase allowance,
which lies inside the 14.8 ns of ``rst_n``. With both resets asserted the chains run
at once and the longer one governs. The required minimum is thus 14.8 ns,
about 7.4 hclk cycles.

Each reset is specified to be held low for at least 16 hclk cycles and 16
clk cycles (32 ns at the listed periods), twice the derived need. Verification applies resets of exactly this length.

Modes
-----

The sign-off modes are listed in the following table.

=========  =============================  ===========================================
Mode       Case analysis                  Periods
=========  =============================  ===========================================
func       test_mode = 0, scan_en = 0     clk 0.941 ns, hclk 2.0 ns
capture    test_mode = 1, scan_en = 0     clk and hclk 5.0 ns (stuck-at capture)
shift      test_mode = 1, scan_en = 1     clk and hclk 5.0 ns (200 MHz shift)
=========  =============================  ===========================================

In test mode the outputs of the reset synchronizers follow the reset pins.
The clock gates take ``scan_en`` as their test enable.

Scan chains
-----------

Scan chains never mix the two clocks. Each tile has four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``, 32 in the core. The compute domain has
eight top-level chains of about equal length, each linking four tile chains
with a share of the top's compute flops, on ``scan_in[7:0]`` and
``scan_out[7:0]``. The fabric flops form a ninth chain on ``scan_in[8]`` and
``scan_out[8]``. The chains are stitched after the first global placement, and
the RTL ties ``scan_out`` to zero.

The tiles are paired (``u_tile0`` with ``u_tile1`` and so on). Chain 2i runs
through its top flops and then through tile chains 0 and 1 of the pair, and
chain 2i+1 through tile chains 2 and 3, alternating between the two tiles,
as the following table gives for the first pair.

=====  ===============================================================
Chain  Tile chains in order
=====  ===============================================================
0      u_tile0 0, u_tile1 0, u_tile0 1, u_tile1 1
1      u_tile1 2, u_tile0 2, u_tile1 3, u_tile0 3
=====  ===============================================================

A tile's ``scan_out`` therefore never returns to the same tile. Every path
through a tile's scan port runs between two tiles, as an abutment path
does, and the tile's timing views hold for it (section 9).

8 Levels and floorplan
======================

The core has two levels, the tile (eight instances, ``u_tile0`` to ``u_tile7``)
and the top. Each level has its own sign-off configuration and locked limits.

Outlines
--------

The floorplan of each level takes its outline from its utilization target
and aspect ratio. The outlines were first planned from the planned cell
counts at 0.127 um2 a cell, and placement has since measured them, as the
following table lists.

=====  ====================  =====================  ===========  ==========
Level  Planned (um)          Die at placement (um)  Utilization  Run
=====  ====================  =====================  ===========  ==========
tile   103 x 51 at 58%       83.538 x 42.93         58.0%        tile_place
top    190 x 570 at 52.5%    168.1 x 499.8          53.0%        core_place
=====  ====================  =====================  ===========  ==========

Both utilizations are those of the floorplan. The tile's counts its scan
flops, and the top's counts the tile and SRAM outlines as section 9 defines
it. The top die is 3.0 times as tall as wide.

Tile
----

The tile is about twice as wide as tall. Each PE column sits under its own
group of north and south pins, and the ``psum`` and ``wgt`` pins of one column
lie at the same x on both edges, on M5, so that tiles abut in a stack. The
west pins are on M4, with ``clk`` at mid-height. The power grid uses M1 and M2
rails and M5 straps, and the M5 straps are the tile's supply pins. Signals
route on M1 to M5.

Top
---

The tile column runs along the east edge, ``u_tile0`` at the south and
``u_tile7`` at the north. Every tile is placed mirrored about the x axis, so
the partial sums flow north and the weight chain enters at the south. The
tiles abut in the column, each tile's ``psum`` and ``wgt`` pins facing those
of its neighbour across a channel of about 2.1 um (at most 10 um are
allowed). The column is thus about 8 x 42.93 + 7 x 2.1 = 358.5 um tall at
placement (run core_place). The drain's input register sits at the north
end of the column.

The thermal keep-out is a 30 x 30 um hard placement blockage at the northwest
corner, blocked on M1 to M5 and crossed only on M6 and M7. Below it the six
accumulator SRAMs stand in two facing columns on the west, and the read
register, adders and write path sit in the channel between them, beside the
northern pair, so that the add cycle stays short. The
activation SRAMs stand mid-height on the west, facing the skew feeder, which
runs as a strip along the west side of the tile column. The weight SRAMs and
the loader sit at the foot of the column, where the weight chain enters
``u_tile0``.

The port sides are listed in the following table.

=========  ====================================================================
Side       Ports
=========  ====================================================================
west       res_* (north part), act_*, clk and rst_n (middle), wgt_* (south part)
south      hclk, hresetn, AHB-Lite, irq, test_mode, scan_en, scan_in, scan_out
=========  ====================================================================

The top grid adds M6 and M7 straps over the whole core, joined to the tile
straps on M5 and to the SRAM supply pins on M4. Signals route up to M7.

9 Budgets
=========

Port budgets count from the mean clock arrival at the port registers. The
budgets are listed in the following table.

==============================  =========================  =============================
Ports                           Input and output delay     Inner half-path
==============================  =========================  =============================
act_*, wgt_*, res_* (func)      380 ps against clk         941 - 380 - 28 = 533 ps
AHB-Lite, irq (func)            1.0 ns against hclk        2000 - 1000 - 28 = 972 ps
every port (capture, shift)     40% of 5.0 ns = 2.0 ns     3.0 ns less uncertainty
==============================  =========================  =============================

Clock uncertainty is 28 ps for setup and 8 ps for hold. The tile's clock
latency is 150 to 230 ps from its ``clk`` pin to every flop, planned at
190 ps with the boundary registers balanced. The top feeds each tile's clock
pin about 190 ps ahead of its own flops, so that the skew across all compute
flops of the core stays within 100 ps and the insertion delay within 595 ps.

The abutment paths between tiles hold only on the two tiles' clock latencies,
and the top has no net on which to pad them. All eight tile clock pins are
therefore fed from one balanced spine, with at most 15 ps between adjacent
tiles at SS and FF. The tile pads the hold of ``psum_in`` and ``wgt_in`` for a
neighbour that launches 15 ps early, with 5% OCV on both tiles' trees, which
takes about 35 to 40 ps off the minimum input delay at FF. The tile's Liberty
views are written per corner from constraints without a driving cell, and
must lie within 10 ps of flat timing on paths through the tile ports.

Static IR drop is limited to 3% of each rail, 1% inside the tile and 2% in
the top. In the top's analysis each 256x128 instance draws 6 mW and each
256x64 instance 3 mW (54 mW in all), and each tile's power, taken from its own
analysis of the workload run, is applied at its supply pins. The tile's power
is in place before the top grid is sized.

The kit's SRAM macros have a single typical Liberty view and no layout. The
constraints derate their cell delays by 10% in place of slow and fast
views. Every timing, power and IR figure of the core that rests on them is
therefore an estimate until the chip times the core with the real SRAMs'
views.

SLVT cells are at most 32% of the cells of each level. Tile utilization is
standard-cell area over core area. Top utilization is standard-cell area plus
the outline areas of the tiles and SRAMs, over core area.

The utilization targets are floorplan figures, from which the outlines are
sized. The 150 to 230 ps window of tile clock latency holds at SS, where the
period is set. The same tree reads about 100 ps at FF.

10 Status
=========

The RTL is frozen from commit 30ea13c on. From then on a change of the RTL
needs a reason from a sign-off report, a row of the design review or a
failing test. Release 1.0 is signed off at both levels, and its measured
figures, with the runs that made them, are kept with the repository's run
records.

Release 1.1 adds PROGRESS and sets ID.VERSION to 0x02. It is made as a
functional ECO on release 1.0's routed core, so the frozen RTL, testbench
and scripts stay as they are and still rebuild release 1.0. The RTL and
testbench changes of release 1.1 are patches applied to a copy at build
time. The tile does not change.

Release 1.2 is a speed grade of release 1.1 at 1200 MHz, built anew from
release 1.1's RTL at both levels (section 11). Releases 1.0 and 1.1 stay as
they are and still rebuild byte for byte.

Release 1.3 is the tape-out build of the 1200 MHz grade (section 12). It
keeps release 1.2's RTL, function, timing targets, outline, ports, pins and
pin order, and is placed and routed anew with spare cells and leakage
recovery. Releases 1.0, 1.1 and 1.2 stay as they are and still rebuild byte
for byte.

Release 1.4 is a metal-only change of the tape-out build (section 12). It
adds STATUS.ERROR in bit 3, which records every ERROR response until software
writes 1 to it, and sets ID.VERSION to 0x03, so ID reads 0x0000030C. An
access in error changes no state but ERROR, and the set and the clear of
ERROR never meet at one edge (Garret-GEMM interface, section 3). The flop is
a spare flop of the tape-out build. Its RTL and testbench changes are
patches applied after those of release 1.1, and earlier releases read ERROR
as 0 and VERSION as 0x01 or 0x02.

Release 1.5 is a power-recovery build of the tape-out line (section 14). It
keeps release 1.4's function, registers, clocks, outline, ports, pins and
pin order, and is built anew from release 1.4's RTL with a further patch.

Release 1.6 is release 1.5 with two defects of the RTL mended, the data
ports' ready term and the pass count's load on the asynchronously gated
strobe (sections 3 and 7). Its core is built anew from release 1.5's
patched copy with the mend's patch; its tile is release 1.5's.

Release 1.7 mends the same two defects on the tape-out core as a second
metal-only change, on release 1.4's final core (section 13). ID still reads
0x0000030C in releases 1.5 to 1.7.

11 The 1200 MHz grade
=====================

Release 1.2 is a second grade of the same engine, for a compute clock of
833 ps (1200 MHz) at SS, 0.63 V and 100 C, with hold checked at FF. Its
function is release 1.1's (PROGRESS at 0x18, ID.VERSION 0x02), and its
levels, ``gemm_tile_1200`` and ``gemm_core_1200``, hold the modules
``gemm_tile`` and ``gemm_core`` as before: eight copies of one hardened
tile and the top. It drops into the place of release 1.1 on the chip: the
tile keeps release 1.0's tile outline, ports, pins and pin order, and the
core release 1.1's (which are release 1.0's). Placement, clock trees and
routing are new. Only the period changes; every other target of this
specification holds for the grade as written, and where a figure below is
derived from the period it replaces the 941 ps figure for the grade only.

Clocks and modes
----------------

=========  =============================  ===========================================
Mode       Case analysis                  Periods of the grade
=========  =============================  ===========================================
func       test_mode = 0, scan_en = 0     clk 0.833 ns, hclk 2.0 ns
capture    test_mode = 1, scan_en = 0     clk and hclk 5.0 ns
shift      test_mode = 1, scan_en = 1     clk and hclk 5.0 ns
=========  =============================  ===========================================

Setup uncertainty stays 28 ps and hold uncertainty 8 ps. The testbench is
that of release 1.1 and is not changed for the grade. Sign-off and the
grade's own runs give it the grade's period (``+period_ns=0.833``), so that
it runs at a clk to hclk ratio of 2.4. The four-state check keeps its
built-in 941 ps clock. Every latency and the throughput figure are counted
in clk cycles, which the grade keeps.

Budgets
-------

The data port budgets stay absolute times, not shares of the period, so the
inner half-path shrinks with the period. The budgets of the grade are given
in the following table (ps, SS, func mode).

===========================================  ======================  ==================================
Ports                                        Outside                 Inside
===========================================  ======================  ==================================
act_*, wgt_*, res_* of the core              380 against clk         833 - 380 - 28 = 425
AHB-Lite, irq                                1000 against hclk       2000 - 1000 - 28 = 972
tile west inputs                             380                     425
tile psum_in, wgt_in, psum_out, wgt_out      422                     833 - 28 - 422 = 383
tile scan_en, scan_in, scan_out              40% of P = 333.2        471.8
core test_mode, scan_en, scan chains 0 to 7  40% of P = 333.2        471.8
every port in capture and shift              2000                    as before
===========================================  ======================  ==================================

The abutment budgets follow Port Budgets, section 2.2, with P = 833: the two
halves must add up to at least 833 - 28 + 15 + 0.05 x (230 + 230) = 843 ps,
split evenly as 422 + 422 = 844 ps. The minimum delays are unchanged, since
they rest on clock-to-output times and tree variation, not on the period:
-16 ps at psum_in, wgt_in and scan_in, 0 elsewhere. The tile's clock
latency of 150 to 230 ps, the skew of 100 ps across the core, the insertion
delay of at most 595 ps and the 15 ps between adjacent tile clock pins are
unchanged.

The ``res_ready`` tree of section 4 keeps 425 ps inside, 108 ps less than at
941 ps. Its path to ``u_result.outstanding`` was the core's worst in
release 1.1, with 81.6 ps of slack at 941 ps, so it would miss by about
26 ps on release 1.1's layout. The grade places it anew with SLVT allowed
on its cone.

The tile's scan ports take 40% of the period on each side, as the core's
test ports do, so the budgets of two neighbouring tiles add up to 666.4 ps
in func mode and 4000 ps in shift, less than the 843 ps and 5010 ps that a
path from one tile's scan_out to the next tile's scan_in needs. These
paths are therefore closed at the top, which times them through both
tiles' views, and in flat timing, not by the tile budgets. The same holds
at 941 ps.

Crossings and the lag bound
---------------------------

Every path between clk and hclk is bounded to one clk period of the grade,
833 ps, and every path from the resets to 833 ps in func mode. The bound
keeps each crossing inside one sampling edge of the receiver: 833 ps is less
than an hclk period (2000 ps) less a flop's setup time, and no more than one
clk period, so a START toggle reaches the compute side's first stage before
the setup window of the second clk edge after it leaves its flop.

For the pass count, the derivation of section 7 holds with 833 ps in place
of 941 ps: the word that a pass-writing clk edge sets is at the first
synchronizer stage before the setup window of the second hclk edge e2 after
it, so PASSES trails the compute side by at most five hclk cycles
(10.0 ns), as in release 1.1. The bus bound of the Gray word is the same
833 ps: its bits change one at a time and at least 63 clk cycles apart
(passes are max(M + 3, 2 x COLS + 39) cycles apart), so a bound of one clk
period keeps every change at the first stage before the next can leave,
whatever the skew between the bits within it.

Minimum reset length
--------------------

The chains of section 7, counted at 833 ps, are: for ``rst_n`` 2 clk
(1.67 ns), then 5 hclk (10.00 ns), with the phase allowance of 1 clk and
1 hclk (2.83 ns), 14.5 ns in all; for ``hresetn`` 2 hclk (4.00 ns), then
4 clk (3.33 ns), with the allowance, 10.2 ns; the pass count's reset
synchronizer and Gray count, 3 clk, then its synchronizer and total
register, 3 hclk, 8.50 ns, with the allowance 11.3 ns. The required
minimum is 14.5 ns, below the 14.8 ns of the 941 ps clock, and the
specified 16 hclk cycles (32 ns) hold with more than twice the need.

Scan
----

The grade is built from RTL, so its flops are swapped and stitched as in
release 1.0, and the ECO's placement of the new flops in chains 1 and 8 is
not carried over. ASAP7's scan flop has no asynchronous clear, so every flop
with one stays off the chains, as in release 1.0. These are the flops of
the reset synchronizers of both domains, the AHB-Lite address-phase record
(``data_read_q``, ``data_write_q``, ``data_select_q``, with the select bit
that release 1.1 adds for PROGRESS), ``hreadyout_q`` and ``hresp_q``, and
``act_ready``, ``wgt_ready`` and ``res_valid`` (section 7), with the two
stages of the pass count's reset synchronizer that release 1.1 adds. In
test mode the resets reach the other flops past the synchronizers, so those
are plain scan flops in shift and capture. Scan can neither set nor observe
the flops off the chains, so stuck-at faults on their pins are left to
functional patterns. No fault coverage is computed for any release.

Implementation
--------------

The grade core is built and signed off on the grade tile's views, and both
grades' tiles keep the module name ``gemm_tile``. The grade's settings allow
SLVT cells, at most 32% of the cells of each level, and pay for faster
critical cones by recovery elsewhere (RVT and smaller cells on cones with
slack), since the outline is fixed. Swapping a cell's Vt recovers no area,
only downsizing does. The utilization targets (58% tile, 53% top) stay
floorplan figures: with the outline fixed, the grade's floorplan
utilization is its synthesized cell area, with the scan flops, over the
released core area, and it must lie within half a point of the target at
the floorplan and within one point on the routed layout, as for release
1.0. The tile's 3,317.8 um2 of core thus holds at most 1,941 um2 of cells
at the floorplan. The flow's stages before routing time as sign-off does,
on the Liberty tables alone with no margin beyond the constraints: no
crosstalk, no added share on late or early data, and port delays that stay
fixed as the period is approached, since the budgets are absolute. An RTL
change is made only where a report shows that a cone's logic depth cannot
meet 833 ps with SLVT; it keeps every latency of this specification and the
port behaviour, and stands as a patch on a copy, so that releases 1.0 and
1.1 rebuild unchanged.

12 The tape-out build
=====================

Release 1.3 is the build of the 1200 MHz grade that goes to tape-out. A fix
found after tape-out must then be made in metal alone, so the build carries
spare cells, and its SLVT and LVT cells stand only where a path needs them.
Its levels are ``gemm_tile_1200_spare`` and ``gemm_core_1200_spare``, with
the modules ``gemm_tile`` and ``gemm_core`` and the core's eight tile
instances ``u_tile0`` to ``u_tile7``. RTL, function, clocks, modes, budgets
and every target of section 11 are release 1.2's, and each level keeps
release 1.2's outline, ports, pins and pin order. Placement, spares, clock
trees, routing and the threshold mix are new.

Spare clusters
--------------

Spares stand in clusters. A full cluster holds one cell of each type that a
small logic change needs, and a second inverter, since inverters are the
most common gate of both levels (3,107 of the grade tile's 14,161 cells and
4,479 of the top's 18,581, release 1.2's netlists, where only the top's
5,090 scan flops are more). The gates are LVT, a choice that the recovery
margin below rests on. The flop is the chain flop of the level (``SDFHx1``,
RVT), with its data input tied low and its scan enable on the level's
``scan_en``, so that it joins a scan chain like any other register. It takes
the clock net, gated or not, that most registers of its domain within the
cluster's reach have, so that a stage added with it is gated as its
neighbours are. The content of a full cluster is listed in the following
table.

=================  ==============================  =====  ===========
Type               Cell                            Count  Area (um2)
=================  ==============================  =====  ===========
inverter           INVx2_ASAP7_75t_L               2      0.117
buffer             BUFx2_ASAP7_75t_L               1      0.073
NAND               NAND2x1_ASAP7_75t_L             1      0.087
NOR                NOR2x1_ASAP7_75t_L              1      0.087
AND-OR inverter    AOI21x1_ASAP7_75t_L             1      0.117
OR-AND inverter    OAI21x1_ASAP7_75t_L             1      0.117
XOR                XOR2x1_ASAP7_75t_L              1      0.175
XNOR               XNOR2x1_ASAP7_75t_L             1      0.175
scan flop          SDFHx1_ASAP7_75t_R              1      0.365
tie high, low      TIEHIx1, TIELOx1 (RVT)          2      0.087
total                                              12     1.400
=================  ==============================  =====  ===========

The kit has no multiplexer cell, so a multiplexer is built from an OAI21,
an inverter and a NAND of the cluster, as OAI21(s, INV(a), NAND(b, s)),
which gives b where s is high and a where it is low. The gates and ties of
a cluster stand side by side in one row, 3.83 um wide, and its flops in the
row above, so the cluster's center lies on the edge between the two rows,
halfway along the gates, and every cell lies within 2.7 um of it. A
cluster of the top serves each clock domain whose registers lie within its
reach with one scan flop of that domain, so a cluster near both clk and
hclk registers holds two.

A flop that must drop at once on reset cannot be built from a scan flop.
Every cluster of the top within 40 um of a port handshake flop
(``act_ready``, ``wgt_ready``, ``res_valid``) or of an AHB-Lite
address-phase flop (``data_read_q``, ``data_write_q``, ``data_select_q``,
``hreadyout_q``, ``hresp_q``) therefore also holds one
``DFFASRHQNx1_ASAP7_75t_R`` of that flop's domain, with its data input
tied low and its set and clear inputs tied high. Like the flops of its
class (section 11), it stays off the chains. The tile holds none of these
flops, so its clusters hold none.

Every other spare input is tied to the cluster's own tie cells, and every
spare output is left open, but a spare flop's, which its chain loads.

Placement of the clusters
-------------------------

The clusters are inserted after global placement, on a grid over the
standard-cell area of the level. A register's reach is the Manhattan
distance from its center to the center of the nearest full cluster, and it
must not exceed 15 um in the tile and 40 um in the top. A square grid of
pitch p has its farthest point p from the nearest grid point, so the tile
takes a grid of 6 x 3 points at a pitch of 13.6 um over its 81.4 x 40.8 um
core (18 clusters), which leaves 1.4 um for the snap of each cluster to a
free row span. The top takes a grid at a pitch of 36 um, which leaves 4 um.
A grid point with no free row span within that snap (over a tile, an SRAM,
the thermal keep-out or a tile channel) or with no register within reach is
dropped, a cluster is added at the nearest free span of every register that
is still out of reach, and at the top a cluster whose registers all lie in
reach of others is dropped, those serving the fewest first. No spare stands
in the thermal keep-out, in the tile channels or over a macro.

Spares take at least 1% of each level's standard-cell area. In the tile 18
clusters are 25.2 um2, 1.17% of the 2,149 um2 of release 1.2's routed tile,
so the share holds while the routed logic stays below 2,520 um2. In the top
the count follows from the grid and the reach, and the share is reported
with the build.

Every spare is placed on legal sites and fixed in place as it is inserted.
Spare gates and tie cells are also marked against repair, resizing and
threshold swaps at once, so every later stage leaves them as they are.
Spare flops are marked only after the tree, since the tree builder cannot
connect a flop that is marked so, and chain stitching must reach their scan
pins. The spare map of each level records every spare's type, place and
connections, and for a flop its scan neighbours. It is written at insertion
and again after the tree, and the routed layout must match it: gates and
ties as inserted, flops as after the tree.

The utilization targets (58% tile, 53% top) are floorplan figures of the
logic and stay as section 11 states them, since the spares are inserted
after the floorplan. The rule on the routed layout applies to the logic,
and the spares' share is reported beside it.

Leakage recovery
----------------

After fill, a recovery stage swaps SLVT cells to RVT or LVT and LVT cells to
RVT wherever the worst setup slack through the cell at SS stays at or above
the recovery margin after the swap, and hold at FF stays at or above the
flow's hold margin. Spares, tie cells and the cells of the clock network are
left as they are. The swap keeps each cell's footprint and pins, so no wire
changes.

The margin keeps room for one spare gate that a metal-only change inserts
into a recovered path. It is the largest flow-to-sign-off gap of one
endpoint at the final stage, plus the delay of one spare gate at the
level's reach. The worst paths' final-stage gaps were 0.8 ps and 4.3 ps on
release 1.2's tile and top (run grade_signoff), but single endpoints differ
by up to 8.0 ps in the tile and 12.7 ps in the top when release 1.2's
routed levels are timed on the flow's and on sign-off's extracted wires
(design review, row U5). The first tape-out build showed larger gaps on
the swapped cells themselves, 15.6 ps in the tile and 44.3 ps in the top,
the latter on a bound of the job crossing (run spare_signoff), so these
count. A spare gate's delay was
measured at SS on the layout tool's placement-based wire estimate, with the
driver next to the receiving register and the spare at the reach plus half
a cluster from it (18 um tile, 43 um top), so that the net runs out to the
spare and back, and with each spare's second input tied to pass the first
(run spare_cost). The weakest driver that recovery can leave on a path is
an RVT x1 cell. The added arrival is given in the following table (ps).

=====================  ==============  ============  ============
Spare                  Driver          18 um (tile)  43 um (top)
=====================  ==============  ============  ============
INVx2, LVT             INVx2, SLVT     27.9          60.8
XOR2x1, LVT            INVx2, SLVT     55.7          97.2
INVx2, LVT             INVx1, RVT      43.3          95.2
BUFx2, LVT             INVx1, RVT      60.7          113.5
NAND2x1, LVT           INVx1, RVT      59.1          124.3
XOR2x1, LVT            INVx1, RVT      76.0          136.1
XNOR2x1, LVT           INVx1, RVT      73.5          127.5
NAND2x1, RVT           INVx1, RVT      68.1          141.7
XOR2x1, LVT            NAND2x1, RVT    75.9          136.1
=====================  ==============  ============  ============

The XOR with its second input tied low behind an RVT x1 driver sets the
reserve, so the recovery margin is 15.6 + 76.0 = 92 ps in the tile and
44.3 + 136.1 = 181 ps in the top, rounded up. An RVT spare NAND would need
9 to 17 ps more than the LVT one. Paths below the margin keep their cells,
and the constraints keep every margin of section 11. After sign-off, the
slack through every swapped cell, timed on sign-off's extracted wires, must
stay at or above the reserve (76.0 ps tile, 136.1 ps top). Leakage at TT
and SS, the SLVT and LVT shares and the setup-slack histogram at SS are
reported against release 1.2.

Clock trees
-----------

The tape-out tile's tree came out short of the latency window (143.6 to
151.6 ps at SS against 150 to 230 ps), so a buffer between ``clk`` and the
tree's root lengthens it to 160.9 to 169.1 ps. The top then feeds the tile
pins ahead of its own registers by that latency, 165 ps, in place of the
planned 190 ps, so that the top's flops stand at the mean clock arrival of
all compute flops, which flat timing takes as the port budgets' reference
(run spare_signoff).

Bus input hold
--------------

Counted from the core's ``hclk`` pin, release 1.2's AHB-Lite inputs had
down to -37.2 ps of hold at FF, since its stages padded none of them
(Garret-GEMM chip integration notes, section 8). The tape-out core adds
hold cells at each AHB-Lite input's port, in a stage after the ECO stage,
until every input read by a register has at least 20 ps of hold at FF
from the hclk edge at the pin, its minimum input delay of 0 counted from
the pin. The budgets of section 11, counted from the reference register,
stay as they are, and so does sign-off's hold check. The hold that the
core's Liberty view asks of the bus is given in the integration notes,
section 9.

Metal-only changes
------------------

A later change is made on the routed database of this build by a scripted
stage that reads a list of pin connections, moves each named pin from its
net (a tie net for a spare input) to the named net, creates the nets that
the list names new, and routes only the nets whose pins changed. Every cell
and fill cell keeps its master and place, so the change alters metal and
via layers alone. Its sign-off holds the base layers against this build's
routed layout. A trial change, one spare buffer inserted into a net of a
path that recovery left near its margin, is made at both levels with the
same stage and signed off on equivalence, the base layers, setup and hold.

Checks
------

The spare check of each level reads the routed layout and the spare map.
It reports the spare count and area by type and their share of the level's
standard-cell area, the worst reach of any register, the clock net of each
spare flop and the distance of each reset flop from the handshake and
address-phase flops. It fails where the share is below 1%, a register is
out of reach of a full cluster with a flop of its domain, a spare lies more
than 2.7 um from its cluster's center, a spare input is not on a tie net
of its cluster, its chain or ``scan_en``, a spare stands outside the rows,
in a blockage or over a macro, a spare flop is missing from its chain, or
a spare's type, place, connections or scan neighbours differ from the map.

13 The metal-only change
========================

Release 1.4 is a functional change made on release 1.3's routed core in
metal alone, as a change after tape-out is made. It adds STATUS.ERROR and
sets ID.VERSION to 0x03 (Garret-GEMM interface, section 3). Its level is
``gemm_core_1200_metal``, with the module ``gemm_core`` and the eight tiles
of release 1.3 read as their views. Clocks, modes, budgets, outline, ports,
pins, pin order and every target of section 12 are release 1.3's. The
tiles do not change.

The change is two patches and a list. The RTL patch applies after release
1.1's patches to a copy of the frozen RTL, which is the RTL that releases
1.2 and 1.3 were built from, and the bench patch likewise to the bench.
Sign-off proves the changed layout equal to the copy's synthesis. The list
(``tests/cases/metal_1_4.txt``) names the pin connections that the
metal-only stage of section 12 makes on release 1.3's final core database.
No cell is added, removed, moved or resized.

ERROR register
--------------

ERROR is the hclk flop with an asynchronous set and clear of spare cluster
0, ``spare_0_reset_flop_hclk``. The cell has only an inverted output, so
the flop holds the inverse of ERROR and its set pin moves from the tie to
the net of ``hresetn`` that clears the response flops. The flop stays off
the chains, as every flop of its class does. Its next state is built from
spare gates of cluster 0 on nets of the tape-out core:

::

  set        = NOR2(QN of hresp_q, hreadyout_q)          = hresp_q & ~hreadyout_q
  clear_n    = NAND2(write_status, hwdata[3])
  next_n     = AOI21(ERROR, clear_n, set)                = ~(set | ERROR & ~clear)
  ERROR      = QN of spare_0_reset_flop_hclk (D = next_n, SETN = hresetn)

``hwdata[3]`` reaches the NAND through the cluster's XOR and XNOR, each
passing it on with its other input on a tie, since the direct net left
the new path 9.8 ps of hold from the hclk pin at FF, under the input
stage's aim of 20 ps (section 12).

Read data
---------

Bits 3 and 8 of the read data register take the new terms beside release
1.3's, from spare gates of cluster 2. ``fabric_reset`` is the active-high
form of the synchronized fabric reset, and the selects are those of the
read's address phase.

::

  read[3] = INV(AOI21(NOR2(next_n, fabric_reset), status_select, read_1_3[3]))
          = read_1_3[3] | ~fabric_reset & status_select & error_next
  read[8] = OAI21(fabric_reset, INV(id_select), XOR2(read_1_3[8], 1))
          = read_1_3[8] | ~fabric_reset & id_select

The change takes twelve spares, six of each cluster, and leaves both
clusters without a full set of gates. The spare check reads release 1.3's
spare map with the list applied. It holds every taken spare to the nets of
the list and every other spare to the map, and fails where the list
connects a pin twice. Share and reach describe release 1.3's insertion and
are reported for what is left, not held.

Sign-off
--------

The level's configuration includes the locked limits of the tape-out
core. Its frozen check holds the base layers, ports, pins, pin order and
outline against release 1.3's final core DEF, with goals of zero on cells
added, removed, moved and resized. ERROR's clear from ``hresetn`` is
listed as a crossing with its reason. Every own check of section 12 runs
on the changed core with release 1.3's tile, with the scan shift through
every chain and the four-state check on the changed netlist.

Release 1.7
-----------

Release 1.7 is a second metal-only change, made on release 1.4's final
core with the same stage, and mends the data ports' ready term and the
pass count's load on the strobe (sections 3 and 7). Its level is
``gemm_core_1200_metal_mend``. The RTL patch (``eco/metal_mend``) applies
after release 1.4's patches, and the bench takes release 1.6's bench
patch and then one of its own. Sign-off proves the changed layout equal
to the copy's synthesis, and its frozen check holds base layers, ports,
pins, pin order and outline against release 1.4's final core DEF, with
goals of zero on cells added, removed, moved and resized. The list
(``tests/cases/metal_1_7.txt``) takes 17 spares of clusters 2, 3, 4, 5,
9, 10 and 12 and moves inputs of the core's own cells:

::

  act_ready next = OAI21(~free_next[0], act_valid, ~ready_next of 1.4)
                 = ready_next of 1.4 | free_next[0] & ~act_valid
  wgt_ready next = OR5(..., AO331(..., free_next[0] & f & NAND2(wgt_ready, wgt_valid), ...))
                 (release 1.4's ~wgt_ready in that product replaced)
  pass_taken_q   = QN of spare_10_flop_clk, D = NAND2(write_valid & write_last, rst_n)
  count hold     = NOR2(~count_reset_released, pass_taken_q)

Here f is the further term that synthesis put into that product.
``act_valid`` and ``wgt_valid`` reach their gates through spare XOR and
XNOR gates with their other inputs on ties, for hold at FF. The count's
hold term, which the strobe drove in release 1.4, now comes from
``pass_taken_q``, the clk scan flop of cluster 10, which keeps its place
in scan chain 5. The decoded total feeds the read path with its register
left in place, unread, on its chain. The decoding chain is cut below bit
8: its gates for bits 6 to 0 take the Gray bits from bit 7 down, and a
spare XOR or XNOR of each with decoded bit 8 gives bits 0 to 6, so that
decode, subtraction and read select fit one hclk cycle. Afterwards cluster
13 is the only full cluster left with an hclk flop; reach and share are
reported, not held.

14 The power-recovery build
===========================

Release 1.5 is a build of the 1200 MHz tape-out line that draws less power
at the same clock, outline, pins and function. Its levels are
``gemm_tile_1200_low_power`` and ``gemm_core_1200_low_power``, with the
modules ``gemm_tile`` and ``gemm_core`` and eight copies of the new tile,
``u_tile0`` to ``u_tile7``. Function, registers (ID reads 0x0000030C),
clocks (clk 833 ps, hclk 2.0 ns), modes, the core's budgets, outline,
ports, pins and pin order are release 1.4's, so the core drops into the
place of releases 1.2 to 1.4 on the chip. Both levels are built anew from
RTL with the tape-out build's stages, spares and leakage recovery
(section 12).

The RTL is release 1.4's patched RTL with one further patch, which
``make low-power-sources`` applies after release 1.1's and release 1.4's
patches to a copy of the frozen RTL. The patch holds the measures of
this section and changes no latency of this specification and no port
behaviour but the one named below.

Power goal
----------

The goal is sign-off's ``power_mw`` of the core on test=workload at TT, at
most 156.0 mW. Sign-off counts every tile with the power of the tile's own
run, and that run takes its activity from ``u_tile2``, not ``u_tile0``.
``u_tile0``'s ``psum_in`` is tied to zero, so its sums barely switch.
``u_tile2`` is the most active tile with a live ``psum_in`` in release
1.4's flat report, 0.733 mW above its figure on ``u_tile0``'s activity
(Garret-GEMM release 1.4 power, section 4). Counted on that tile, release
1.4 draws about 167.7 + 8 x 0.733 = 173.5 mW (runs release_1_4 and
power_report), so the goal asks for about 17.5 mW less.

Measures
--------

The measures are listed in the following table with their rank, estimated
saving at TT and cause in Garret-GEMM release 1.4 power, section 6 (runs
power_trials and power_report).

=====================================  ====  ============  ================================================
Measure                                Rank  Saving, mW    Cause
=====================================  ====  ============  ================================================
SRAM clock gates on the chip enable    1     13.6          each SRAM is charged at every clock edge,
                                                           3.23 mW whatever its accesses, and the chip
                                                           enables are high in 66.2% and 24.8% of the
                                                           cycles
Smaller leaf buffers in the tile tree  2     2.2 to 2.6    25.8 ps of slew at the registers against an
                                                           aim of 37.5 ps
Load-enable clock gates in the top     5     about 0.75    result read path and weight loader clocked in
                                                           every cycle while their bits toggle at 0.09
=====================================  ====  ============  ================================================

Section 6 rates rank 5 at up to 1.2 mW for every register of four top
units. Only registers that already have a load enable are gated here, for
which about 0.75 mW is estimated. What each measure saved on the routed
build is given in Garret-GEMM release 1.5 power.

A measure is kept only while its level keeps at least 0 ps of setup at SS
and of hold at FF in sign-off, every path below the recovery margin of
section 12 keeps its cells, and the build's own figures show its saving.
Rank 4 of section 6, zero-operand gating in the tile, is not built: the
tile laid out with it drew 7.930 mW in sign-off and the same tile without
it 7.747 mW, and its cells took the tile's floorplan utilization from
57.8% to 61.0% against the 58% of section 12 (run zero_operand). The hold
budget of ``psum_in`` (rank 3) may credit only delay that the launching
tile already has at FF: its clock to output, its output path as held by a
minimum output delay, and the variation on the clock latency that its own
check holds.

SRAM clock gates
----------------

Each SRAM wrapper drives its macro's clock through a clock gate
(``u_clock_gate``) enabled by the wrapper's chip enable, with the core's
``scan_en`` as test enable. ce_in is unchanged (section 6), and the macro
takes a clock edge only in a cycle in which it reads or writes.

Between accesses the macro takes no edge, so rd_out keeps what the last
access left, the word read where that access was a read. The SRAM model of
section 4 makes it X at every edge without ce_in. Read data is used only in the cycle after a read, so the
gates change no port but ``res_data`` while ``res_valid`` is low. The
result output register loads in every such cycle and can now take the last
word read where it took X before. ``res_data`` carries no
meaning while ``res_valid`` is low (Garret-GEMM interface, section 1). The
gate delays the macro's clock, so the hold of the SRAM inputs is repaired
anew.

Load-enable clock gates
-----------------------

The result read path and the weight loader replace the load enables of
their data registers by clock gates, each with ``scan_en`` as test enable,
which both units now take as a port. The gates are listed in the following
table.

=====================  ===================  ========================  =========================
Unit                   Gate                 Registers                 Enable
=====================  ===================  ========================  =========================
``u_result``           ``u_skid0_gate``     skid_data0, skid_last0    fetch_valid & ~write_slot
``u_result``           ``u_skid1_gate``     skid_data1, skid_last1    fetch_valid & write_slot
``u_result``           ``u_output_gate``    res_data, res_last        res_ready | ~res_valid
``u_weight_loader``    ``u_word_gate``      word_q                    fetch_valid
``u_weight_loader``    ``u_held_gate``      held                      word_valid
``u_weight_loader``    ``u_shift_gate``     shift_data                word_valid & emit
=====================  ===================  ========================  =========================

``res_ready`` now drives the output gate's enable in place of the output
register's load enable, within the same 425 ps inside (section 11).
``res_valid``, the loader's input register ``in_data`` and the control
registers of both units (counters, slot pointers and valid flags) stay on
the plain clock.

ERROR register
--------------

STATUS.ERROR is an hclk flop with an asynchronous clear on ``hresetn``
(``u_control.u_ahb_regs.error_q``), synthesized from the RTL of release
1.4's patch, in place of the spare flop that release 1.4 took. It behaves
as in release 1.4 (Garret-GEMM interface, section 3), stays off the scan
chains like every flop of its class (section 11), and is listed as a
crossing with its reason in sign-off.
