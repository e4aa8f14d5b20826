=====================
Garret-GEMM interface
=====================

1 Ports
=======

The core ``gemm_core`` has three valid/ready data ports on the compute clock
``clk``, an AHB-Lite register port on the fabric clock ``hclk`` and a scan
interface. The two clocks are asynchronous. Each clock may run at its listed
period or slower, at any ratio to the other. The ports are listed in the
following table, with COLS = 12.

=============  ====  =====  ======  ======================================================
Port           Dir   Width  Clock   Function
=============  ====  =====  ======  ======================================================
clk            in    1              compute clock, 941 ps (833 ps in the 1200 MHz grade)
rst_n          in    1      async   compute reset, active low
hclk           in    1              fabric clock, 2.0 ns
hresetn        in    1      hclk    fabric reset, active low
act_valid      in    1      clk     activation vector valid
act_ready      out   1      clk     activation vector ready
act_data       in    128    clk     one activation vector of 16 pair codes
wgt_valid      in    1      clk     weight word valid
wgt_ready      out   1      clk     weight word ready
wgt_data       in    64     clk     one weight word of 8 pair codes
res_valid      out   1      clk     result beat valid
res_ready      in    1      clk     result beat ready
res_data       out   128    clk     four 32-bit results
res_last       out   1      clk     final beat of the job
hsel           in    1      hclk    AHB-Lite slave select
haddr          in    8      hclk    byte address in the core's 256-byte window
htrans         in    2      hclk    transfer type
hwrite         in    1      hclk    write
hsize          in    3      hclk    transfer size
hwdata         in    32     hclk    write data
hready         in    1      hclk    previous transfer complete
hrdata         out   32     hclk    read data
hreadyout      out   1      hclk    transfer complete
hresp          out   1      hclk    0 OKAY, 1 ERROR
irq            out   1      hclk    interrupt, active high level
test_mode      in    1      static  1 in the capture and shift modes
scan_en        in    1              scan shift enable
scan_in        in    9              chains 0 to 7 on clk, chain 8 on hclk
scan_out       out   9              chains 0 to 7 on clk, chain 8 on hclk
=============  ====  =====  ======  ======================================================

In functional operation ``test_mode`` and ``scan_en`` are held at 0. The
scan outputs are tied to 0 in the RTL and connected when the chains are
stitched after placement.

2 Data ports
============

Transfers
---------

A data transfer takes place at a rising edge of ``clk`` at which valid and
ready are both high. The core registers ``act_valid``, ``act_data``,
``wgt_valid`` and ``wgt_data`` at its first flop, and drives ``act_ready``,
``wgt_ready``, ``res_valid``, ``res_data`` and ``res_last`` from flops. From
release 1.6 on, ``act_valid`` and ``wgt_valid`` also reach the D input of
their port's ready flop through logic. The host may raise and drop its
valid signals in any cycle, since data is taken only at a transfer edge.

Once high, ``act_ready`` and ``wgt_ready`` fall only at a transfer edge or at
a reset. Releases 1.0 to 1.5 break this rule: with one row or word of the
port's buffers left free, ready falls for one cycle whenever it was high,
transfer or not, and rises in the next, so that a host that offers data only
in the cycle after it saw ready high, or only in every second cycle, can
miss the last vector or word of a job in every cycle, and the job never
ends. Their release documents give the case.

``res_ready`` is the one data-port input that is not registered. It drives the load
enable of the result output register directly, so the beat on ``res_data``
is replaced at exactly the edges at which it is taken. While ``res_valid`` is
high and ``res_ready`` is low, ``res_valid``, ``res_data`` and ``res_last``
hold. ``res_data`` and ``res_last`` carry no meaning while ``res_valid`` is
low.

``act_ready`` and ``wgt_ready`` are low while no job runs, while the compute
side is in reset, after all P passes of data of that port have been taken,
and while both buffers of that port hold passes not yet read. ``res_valid``
is low outside the result phase of a job and during reset.

Job
---

A job runs as follows:

#. Software writes PASS_LEN with M-1 (M from 1 to 256) and PASS_COUNT with
   P-1 (P from 1 to 65,536), then writes CTRL with START = 1. BUSY is set at
   the end of that write's data phase.
#. The start request crosses to the compute clock, the core captures PASS_LEN
   and PASS_COUNT, and ``act_ready`` and ``wgt_ready`` rise.
#. For each pass the host writes 2 x COLS = 24 weight words and M activation
   vectors. The two streams are independent. The activation stream may run
   up to two passes ahead of the pass being computed and the weight stream
   up to three.
#. After the last pass the core presents M x ceil(COLS / 4) = 3M result
   beats, with ``res_last`` high on the final one.
#. When the final beat is taken the job ends. STATUS.DONE is set at the
   fifth hclk edge after the clk edge that follows the last beat, counting
   the first hclk edge after that clk edge as the first, or at the sixth
   where that clk edge falls close to an hclk edge, that is within the
   setup and hold window of the synchronizer's first flop. STATUS.BUSY is
   cleared at the same hclk edge, and ``irq`` rises if IRQ_ENABLE.DONE is
   set.

Exactly M x P vectors, 24 x P weight words and 3M result beats are transferred
in a job. A job computes C[M x 12] as the sum over passes p of
A_p[M x 32] x W_p[32 x 12] in the number format of the Garret-GEMM core
specification, section 2, with 32-bit wrapping sums. The result of each pass
is added to that of the pass before it, and pass 0 starts from zero.

Data ordering
-------------

Vector m of pass p carries A_p[m][k] for k = 0 to 31. Byte i of ``act_data``
(bits [8i+7:8i]) holds elements 2i (low nibble) and 2i+1 (high nibble), and
byte 2t+j feeds pair decoder j of ``u_tile<t>``. Vectors are sent in row order
m = 0 to M-1.

The 24 weight words of a pass are sent in the order in which they are shifted
into the array. Counting the bytes of the pass from 0 (byte i of word w,
bits [8i+7:8i], is pass byte 8w+i), pass byte 12s+c is column c of shift s,
and shift s carries pair row 15-s. Pair row r holds K rows 2r (low nibble) and
2r+1 (high nibble). Weight W_p[k][c] is thus nibble (k mod 2) of pass byte
12 x (15 - floor(k/2)) + c. For other values of COLS the factor 12 is COLS.

Result beat b of row m carries C[m][4b+i] in bits [32i+31:32i] for i = 0 to 3.
Beats leave in the order row 0 beats 0 to 2, row 1 beats 0 to 2, and so on, so
beat 3m+b of the job belongs to row m. When COLS is not a multiple of 4, the
columns beyond COLS in the last beat of a row read 0.

As an example, take K row 10 and column 5 of one pass. Element A_p[m][10]
lies in byte 5 of ``act_data``, low nibble (bits [43:40]), and byte 5 feeds
pair decoder 1 of ``u_tile2``. Weight W_p[10][5] lies in pair row 5, which
shift 10 carries, so it is in pass byte 12 x 10 + 5 = 125. That is byte 5 of
word 15, low nibble (bits [43:40] of word 15). With activation byte 0x8D
(element 10 is -48, element 11 is 0) and weight byte 0x23 (W_p[10][5] = 3,
W_p[11][5] = 2), rows 10 and 11 add -48 x 3 + 0 x 2 = -144 to C[m][5]. That
result leaves in beat 3m+1, bits [63:32].

3 Registers
===========

The register window is 256 bytes on the AHB-Lite port. The registers are
listed in the following table. Bits not listed read 0 and ignore writes. Every
register is reset to the value shown by ``hresetn`` only.

======  ==========  ======================  ======  =======  =====  ===============================
Offset  Register    Access                  Bits    Field    Reset  Description
======  ==========  ======================  ======  =======  =====  ===============================
0x00    ID          read, writes ignored    [7:0]   COLS     0x0C   columns per tile
0x00    ID          read, writes ignored    [15:8]  VERSION  0x03   design version
0x04    CTRL        write, reads 0          [0]     START    0      1 starts a job, 0 has no effect
0x08    STATUS      read                    [0]     BUSY     0      job running
0x08    STATUS      read, write 1 to clear  [1]     DONE     0      job ended
0x08    STATUS      read, write 1 to clear  [2]     ABORTED  0      job aborted by a compute reset
0x08    STATUS      read, write 1 to clear  [3]     ERROR    0      an access got ERROR (release 1.4)
0x0C    IRQ_ENABLE  read, write             [1]     DONE     0      interrupt on STATUS.DONE
0x0C    IRQ_ENABLE  read, write             [2]     ABORTED  0      interrupt on STATUS.ABORTED
0x10    PASS_LEN    read, write             [7:0]   LENGTH   0      vectors per pass less 1 (M-1)
0x14    PASS_COUNT  read, write             [15:0]  COUNT    0      passes per job less 1 (P-1)
0x18    PROGRESS    read, writes ignored    [16:0]  PASSES   0      passes of the current or last
                                                                    job written to their bank
======  ==========  ======================  ======  =======  =====  ===============================

ID therefore reads 0x0000030C in release 1.4. Releases 1.1 to 1.3 read ID
as 0x0000020C and STATUS.ERROR as 0. Release 1.0 has no PROGRESS register,
reads ID as 0x0000010C and STATUS.ERROR as 0. ``irq`` is a registered level
equal to (STATUS.DONE and IRQ_ENABLE.DONE) or (STATUS.ABORTED and
IRQ_ENABLE.ABORTED), and changes at the same hclk edge as the bits it
depends on. START leaves DONE and ABORTED as they are.

AHB-Lite responses
------------------

A transfer is taken at an hclk edge at which ``hsel``, ``htrans[1]`` and
``hready`` are high. Transfers of type IDLE or BUSY get a zero-wait OKAY and
change nothing. Every accepted transfer gets a zero-wait OKAY unless it is one of
the error cases below or the first access after a fabric reset (section 5).
A write takes effect at the end of its data phase. ``hreadyout``, ``hresp``
and ``hrdata`` come from flops, and ``hrdata`` is zero in every cycle but the
last of an OKAY read's data phase.

Every error is decided in the address phase. The response is the standard
two-cycle ERROR (``hreadyout`` = 0 and ``hresp`` = 1, then ``hreadyout`` = 1
and ``hresp`` = 1), and the transfer changes no state but STATUS.ERROR in
release 1.4. The error cases are listed in the following table.

==================================================  ==========================================
Transfer                                            Condition
==================================================  ==========================================
any access                                          haddr is not 0x00, 0x04, 0x08, 0x0C, 0x10,
                                                    0x14 or 0x18 (includes haddr[1:0] not 0)
any access                                          hsize is not 3'b010 (32 bits)
write to CTRL, PASS_LEN or PASS_COUNT               BUSY
write to CTRL                                       compute side in reset
==================================================  ==========================================

BUSY for this decision is STATUS.BUSY, or a CTRL write with ``hwdata[0]`` =
1 that gets OKAY, in its data phase in the same cycle. A write pipelined
directly behind a START that gets OKAY therefore sees BUSY, and one
pipelined behind a START that itself gets ERROR gets OKAY and takes
effect. The compute side is seen in reset through the fabric's
synchronizer and two further flops. A CTRL write
gets ERROR if its address phase ends from the third hclk edge after ``rst_n``
falls up to the fourth edge after ``rst_n`` rises, or one edge later where
``rst_n`` changes close to an hclk edge.
A CTRL write of 0 that is not in error is an OKAY with no effect. Writes to
STATUS and IRQ_ENABLE are allowed while BUSY. A write to ID or PROGRESS is an
OKAY with no effect, also while BUSY.

A read returns the register values as they stand after the edge that ends its
address phase. A read placed directly behind a write therefore returns what
that write left, and a STATUS read directly behind an accepted START returns
BUSY = 1.

STATUS.ERROR
------------

Release 1.4 records every ERROR response in STATUS.ERROR. The bit is set
at the hclk edge that ends the first cycle of an ERROR response, whatever
the error case, and cleared by a write of 1 to bit 3 at the end of that
write's data phase. A write may clear ERROR together with DONE and ABORTED.
The set edge ends a cycle with ``hreadyout`` low, where no data phase ends,
so a set and a clear never meet at one edge. ERROR raises no interrupt and
leaves BUSY, DONE, ABORTED, IRQ_ENABLE and ``irq`` as they are. A compute
reset leaves it.

``hresetn`` clears ERROR directly, as it clears the response flops, and not
through the fabric reset synchronizer. An access in error whose address
phase ends at the first hclk edge after ``hresetn`` rises therefore sets
ERROR, although the synchronizer still holds the other registers. A STATUS
read whose address phase is the second cycle of an ERROR response returns
ERROR = 1.

Job progress
------------

PROGRESS.PASSES counts the passes of the current job, or of the last one,
whose results have been written to their accumulator bank. A pass counts
from the clk edge that writes its last accumulator row. The count runs from
0 to P and obeys the following rules:

* A read directly behind an accepted START (a CTRL write of START = 1 that
  gets OKAY) returns 0, and so does every read until the job's first pass
  is written.
* During a job PASSES never decreases and never exceeds the number of passes
  written so far.
* PASSES trails the compute side by at most five hclk cycles. A read whose
  address phase ends at the fifth hclk edge after the clk edge that writes
  the last row of pass p, or at any later edge, counts pass p. In release
  1.7 a pass counts from the clk edge after the one that writes its last
  row, and a read whose address phase ends at the fourth hclk edge after
  that later edge, or at any later edge, counts it, which is within five
  hclk cycles of the writing edge while clk runs with a period no longer
  than hclk's. The Garret-GEMM core specification, section 7, derives the
  bounds.
* From the hclk edge at which the job's DONE event sets STATUS.DONE until
  the next accepted START or ``hresetn``, PASSES reads P. The first STATUS
  read that shows DONE, and every read after it in that span, thus sees
  PASSES = P.
* A compute reset leaves PASSES as it stands. After it has aborted a job,
  PASSES holds at most the number of passes written before the reset, and
  shows only values that the count of that job took. A pass whose last row
  is due at the clk edge at which the reset asserts may or may not be
  counted, as its row write races the reset at that edge. A compute reset
  while no job runs leaves PASSES unchanged.
* ``hresetn`` clears PASSES to 0.

A PROGRESS read returns the crossed count as it stood before the hclk edge
that ends the read's address phase, less the job's base as it stands after
that edge. The base moves only at an accepted START, so a read at the edge
that ends the START's data phase returns 0.

A START that meets the compute side entering reset (ABORTED set, no job
runs, section 4) also clears PASSES to 0, since it was accepted.

4 Requests that meet
====================

This section gives the outcome wherever two requests can meet on one address
or resource.

Accumulator banks
-----------------

Pass p reads accumulator bank (p+1) mod 2 and writes bank p mod 2, and pass 0
reads nothing. Passes start at least M + 3 cycles apart, so pass p+1 reads row
0 of a bank only after pass p has written its row M-1. No macro is read and
written in one cycle, and the result phase reads bank (P-1) mod 2 only after
the last pass has written it. None of this is visible at the ports except as
throughput. With the host always valid and results always ready, at least 95%
of the cycles from the first to the last accepted vector accept a vector for
M = 64 and above. Run test=workload (P = 16, M = 64) measures 96.2%, against
96.3% planned. Passes shorter than 60 vectors are spaced by the weight
reload, at 63 cycles, as the Garret-GEMM core specification, section 3,
derives.

Activation and weight buffers
-----------------------------

Each data port has two buffers, and pass p uses buffer p mod 2. The host may
fill the buffer of pass p+1, and then of pass p+2, while pass p computes. An
activation buffer is released when the sequencer has read its last vector,
and a weight buffer when the loader has read its last word into the weight
chain. Until a buffer is released the port's ready stays low, so the host
sees only back-pressure. Data once accepted is never overwritten before it
is used, and the order in which the two ports fill their buffers is free.

Register accesses
-----------------

The outcomes of AHB-Lite requests that meet are listed in the following
table.

+------------------------------------------------+----------------------------------------------+
| Requests                                       | Outcome                                      |
+================================================+==============================================+
| START, then a write to CTRL, PASS_LEN or       | The write gets ERROR and changes nothing.    |
| PASS_COUNT pipelined directly behind it        |                                              |
+------------------------------------------------+----------------------------------------------+
| Write to CTRL, PASS_LEN or PASS_COUNT while    | ERROR, and nothing changes.                  |
| BUSY                                           |                                              |
+------------------------------------------------+----------------------------------------------+
| START while the compute side is seen in reset  | ERROR. BUSY and ABORTED are unchanged.       |
+------------------------------------------------+----------------------------------------------+
| START whose data phase meets the compute side  | OKAY. ABORTED is set, BUSY stays clear and   |
| entering reset                                 | no job runs.                                 |
+------------------------------------------------+----------------------------------------------+
| START accepted, then ``rst_n`` falls while     | BUSY is cleared and ABORTED set within three |
| BUSY                                           | hclk edges of ``rst_n`` falling.             |
+------------------------------------------------+----------------------------------------------+
| START and ``hresetn`` (either order)           | Every register returns to its reset value,   |
|                                                | any job is aborted and ABORTED stays 0.      |
+------------------------------------------------+----------------------------------------------+
| DONE or ABORTED event in the same cycle as a   | The bit is set (the event wins).             |
| write of 1 that clears the bit                 |                                              |
+------------------------------------------------+----------------------------------------------+
| DONE event and ``rst_n`` falling while BUSY    | DONE or ABORTED is set, never both; which    |
|                                                | one is free.                                 |
+------------------------------------------------+----------------------------------------------+
| Write of 1 to STATUS.ERROR and an ERROR        | Cannot meet at one edge (release 1.4), since |
| response                                       | the set edge ends no data phase.             |
+------------------------------------------------+----------------------------------------------+
| STATUS read in the second cycle of an ERROR    | ERROR reads 1 (release 1.4).                 |
| response                                       |                                              |
+------------------------------------------------+----------------------------------------------+
| DONE event and the data phase of an accepted   | Cannot occur, since START is refused while   |
| START in one cycle                             | BUSY.                                        |
+------------------------------------------------+----------------------------------------------+
| Read directly behind a write or a START        | The read returns the values that the write   |
|                                                | left.                                        |
+------------------------------------------------+----------------------------------------------+
| PROGRESS read directly behind an accepted      | PASSES reads 0.                              |
| START                                          |                                              |
+------------------------------------------------+----------------------------------------------+
| PROGRESS read in the hclk cycle in which a     | PASSES reads the count before or after the   |
| pass is written                                | pass, never another value.                   |
+------------------------------------------------+----------------------------------------------+
| STATUS read that first shows DONE, and any     | PASSES reads P until the next accepted START |
| later PROGRESS read                            | or ``hresetn``.                              |
+------------------------------------------------+----------------------------------------------+

5 Resets
========

Each reset pin is active low and must be held low for at least 16 hclk
cycles and 16 clk cycles (32 ns at the listed periods). The derivation is
given in the Garret-GEMM core specification, section 7. The two resets may be asserted in either order and
at any time, including in the middle of a transfer, and their assertion may
be asynchronous. ``rst_n`` may also be released at any time. ``hresetn`` is
released synchronously to ``hclk``, as AHB-Lite releases HRESETn and as the
Garret-GEMM core specification, section 7, requires. During reset no port
accepts a transfer. A reset alone raises no DONE event. Either clock may
stop and restart at any time, but both run while a reset pin is low: while
``hresetn`` is low, for example, the pass count clears only on clk edges.

Compute reset
-------------

While ``rst_n`` is low, ``act_ready``, ``wgt_ready`` and ``res_valid`` are
low (no later than the first clk edge after ``rst_n`` falls). The running job
is aborted, partly transferred data is discarded, and the SRAM contents
become undefined. The AHB-Lite port keeps working. If BUSY was set, BUSY is
cleared and ABORTED set within three hclk edges of ``rst_n`` falling, and
``irq`` rises if IRQ_ENABLE.ABORTED is set. If no job was running, STATUS is
unchanged. The other registers keep their values, PROGRESS included.

After ``rst_n`` rises the data ports stay idle until a new job starts. CTRL
writes get ERROR until the release has reached the fabric, four hclk edges
after ``rst_n`` rises (five if it rises close to an hclk edge).

Fabric reset
------------

While ``hresetn`` is low, ``hreadyout`` is 1, ``hresp`` is 0 and no
AHB-Lite transfer is taken. ``irq`` is 0 from the first hclk edge after
``hresetn`` falls. The fabric reset also resets the compute
side, so the data ports behave as under a compute reset and a running job is
aborted. Every register returns to its reset value, and ABORTED is not set.

After ``hresetn`` rises, the compute side leaves reset within three clk
edges. An access whose address phase falls before the fabric's synchronized
reset has ended is recorded and held with ``hreadyout`` low until that reset
ends, then performed normally. The synchronized reset ends at the second
hclk edge after ``hresetn`` rises, so an access whose address phase ends at
the first edge gets two wait states, and one that ends at the second edge
gets one. Runs test=reset_fabric and test=reset_both place reads and
writes at the first edge, and every one took two wait states. An access that is in error gets its ERROR response without waiting,
and in release 1.4 sets STATUS.ERROR.

Both resets
-----------

With both resets low, the ports are as under the fabric reset. After both
have risen every register holds its reset value, the data ports are idle, and
no event is pending, whichever reset rose first. The fabric reset does not
clear the compute-in-reset level, so CTRL writes get ERROR until the release
of ``rst_n`` has reached the fabric, as after a compute reset alone,
whichever reset rose first.

In test mode (``test_mode`` = 1) the internal resets follow the reset pins
directly, without the synchronizers.
