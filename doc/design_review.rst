=========================
Garret-GEMM design review
=========================

The plan of the core was reviewed against the requirements before design
work began. Rows R1 to R10 are the faults that this review showed with a
failing case, and rows S1 to S5 are faults found by a second reading of the
revised plan. Every fix below is part of the Garret-GEMM core specification
and the Garret-GEMM interface.

The findings are listed in the following table. A covering test named as
test=NAME is a run of the top-level testbench. None of the covering tests or
runs had been made when this table was written, and nothing was run for rows
S1 to S5.

+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| Row  | Failing case                                   | Severity | Fix, or reason for none                | Covering test or run           |
+======+================================================+==========+========================================+================================+
| R1   | With M = 64 and passes back to back, pass p    | high     | Passes start at least M + D cycles     | test=bank_swap (P = 2, M = 64  |
|      | writes rows 61 to 63 of a bank in the same     |          | apart (D = 3). The throughput case was | against the model), the        |
|      | three cycles in which pass p+1 reads rows 0 to |          | recomputed at 96.3% planned, and no    | wrapper assertion against a    |
|      | 2 of it. Each macro has one port, so three     |          | other bubble is allowed at a pass      | read and a write in one cycle, |
|      | rows at every boundary are lost or stale.      |          | boundary.                              | accept_pct of test=workload    |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R2   | One reset alone upsets the crossing toggles.   | high     | Each reset is crossed into the other   | test=reset_compute,            |
|      | After a finished job, rst_n alone flips the    |          | domain with asynchronous assertion,    | test=reset_fabric,             |
|      | DONE toggle and reports DONE and irq for an    |          | and either reset clears the crossing   | test=reset_both (mid-pass,     |
|      | aborted job. hresetn alone lets the compute    |          | state of both domains. ABORTED is set  | minimum length, after odd and  |
|      | side see a START that was never written. A     |          | from the crossed compute-reset level   | even job counts, access in the |
|      | compute reset during the first job sets no     |          | while BUSY.                            | first cycle after each reset)  |
|      | ABORTED.                                       |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R3   | BUSY becomes visible only after a round trip.  | high     | The fabric keeps its own BUSY, set by  | test=crossing_sweep (START,    |
|      | A STATUS read right after START returns BUSY = |          | the accepted START and cleared only by | PASS_LEN write and STATUS read |
|      | 0 for 4 to 5 hclk cycles, a PASS_LEN write in  |          | DONE, ABORTED or the crossed compute   | back to back, clk phase        |
|      | that window is accepted and can reach the      |          | reset. The compute side captures       | stepped across one hclk        |
|      | running job half old and half new, and a       |          | PASS_LEN and PASS_COUNT once.          | period)                        |
|      | second START flips the request back.           |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R4   | The error for START while BUSY depended on     | medium   | Every error is decided in the address  | STA func SS (no path from      |
|      | HWDATA, which arrives 1.0 ns into the data     |          | phase. CTRL holds only START, and the  | hwdata to the hreadyout or     |
|      | phase, while HREADYOUT and HRESP are due 1.0   |          | interrupt enables moved to IRQ_ENABLE. | hresp ports), test=registers   |
|      | ns before the next edge. The path has 2.0 -    |          |                                        | (every error response)         |
|      | 1.0 - 1.0 - 0.028 = -0.028 ns of slack.        |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R5   | res_ready registered at the first flop. With   | high     | res_ready drives the load enable of    | test=backpressure (random      |
|      | beat k on the output and res_valid high, the   |          | the result output register directly,   | res_ready with single-cycle    |
|      | core cannot tell at that edge whether the beat |          | within the 533 ps inner budget.        | drops, every beat exactly      |
|      | was taken, so beat k is lost or sent twice.    |          |                                        | once, res_last on the final    |
|      |                                                |          |                                        | one)                           |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R6   | The kit's SRAM model ORs every write into the  | high     | The project models each macro itself   | every job run uses the         |
|      | old word and starts as X. Writing 0x21 into an |          | (a write replaces the word, rd_out     | project's models (test=random, |
|      | unwritten word stores X bits, and writing 0x0F |          | goes X after a cycle without ce_in,    | test=workload)                 |
|      | over 0x21 stores 0x2F.                         |          | unknown controls corrupt the array)    |                                |
|      |                                                |          | and names these models in the sign-off |                                |
|      |                                                |          | macro entries.                         |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R7   | The interface was fixed at COLS = 12 although  | medium   | 2 x COLS words per pass, a gearbox     | elaboration and test=workload  |
|      | COLS is open. At COLS = 11 a pass needs 22     |          | from 64 to 8 x COLS bits, and          | at a second COLS value, once   |
|      | words and a 64-to-88-bit gearbox, and at COLS  |          | ceil(COLS / 4) beats and SRAMs per     | by hand                        |
|      | = 8 a row takes two beats and a bank two       |          | bank. Only COLS from 9 to 12 keeps ten |                                |
|      | SRAMs, so the core has eight SRAMs.            |          | SRAMs, and any other value is first    |                                |
|      |                                                |          | held as a pending item.                |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R8   | Abutment hold was budgeted for zero skew       | high     | One balanced spine feeds all tile      | flat timing (hold at FF        |
|      | between tiles. With the clock of u_tile4 20 ps |          | clock pins, with at most 15 ps between | through the psum_in and wgt_in |
|      | after that of u_tile3 at FF and 5% OCV on the  |          | adjacent tiles at SS and FF. The tile  | pins of every tile), tile      |
|      | unshared trees, the sum and weight-chain paths |          | pads the hold of psum_in and wgt_in    | clock pin arrivals from the    |
|      | miss hold by about 30 ps, and the top has no   |          | for a neighbour 15 ps early with OCV   | skew report                    |
|      | net on which to pad them.                      |          | on both trees, and its views are       |                                |
|      |                                                |          | written without a driving cell.        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R9   | The skew feeder was undersized. Its 296 stages | medium   | The delay lines are written for        | cell count per unit of the     |
|      | of 9 bits are 2,664 flops, and with inverting- |          | alternating polarity and gated when    | first top synthesis, before    |
|      | output flops a plain delay line adds an        |          | idle, with a budget of 3,500 to 5,500  | the top floorplan is fixed     |
|      | inverter at every stage, which takes the top   |          | cells.                                 |                                |
|      | to 19,000 to 21,500 cells.                     |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R10  | If one flag swapped both rows of a pair at     | medium   | The odd row swaps one cycle after the  | test=workload, test=random     |
|      | once, the last vector of a pass would meet the |          | even row, with its own element.        | (abutting passes with          |
|      | next pass's weights in every odd row whenever  |          |                                        | different weights, last and    |
|      | passes abut.                                   |          |                                        | first vector checked in every  |
|      |                                                |          |                                        | odd row)                       |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S1   | A write pipelined directly behind START has    | high     | An accepted CTRL write in its data     | test=registers                 |
|      | its address phase in START's data phase,       |          | phase with HWDATA[0] = 1 counts as     |                                |
|      | before BUSY is set. It passes the BUSY check   |          | BUSY in the address-phase decision.    |                                |
|      | and changes PASS_LEN or PASS_COUNT of the job  |          | HWDATA arrives at 1.0 ns and reaches   |                                |
|      | being started.                                 |          | only the response flops, which leaves  |                                |
|      |                                                |          | about 0.97 ns.                         |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S2   | The crossed compute reset asserts              | high     | The level passes two further hclk      | test=reset_compute,            |
|      | asynchronously into synchronous fabric logic.  |          | flops before BUSY, ABORTED and the     | test=crossing_sweep            |
|      | At the edge where it arrives, BUSY can clear   |          | error decision. Received event toggles |                                |
|      | while ABORTED misses the level and stays 0.    |          | are delayed two cycles longer, so that |                                |
|      |                                                |          | a toggle cleared by the reset is       |                                |
|      |                                                |          | masked.                                |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S3   | The top's IR analysis carried no current for   | medium   | Each tile's power from its own         | top IR analysis                |
|      | the eight tiles, so the top grid would be      |          | workload run is applied at its supply  |                                |
|      | sized for the SRAMs and top cells alone.       |          | pins in the top's analysis, before the |                                |
|      |                                                |          | top grid is sized.                     |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S4   | An access in the first hclk cycle after        | high     | The address phase is recorded by flops | test=reset_fabric (access in   |
|      | hresetn rises is acknowledged while the        |          | reset directly by hresetn, and the     | the first cycle after the      |
|      | synchronized reset still holds the registers,  |          | data phase is held with HREADYOUT low  | reset)                         |
|      | so a write is lost.                            |          | until the synchronized reset ends.     |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S5   | A START accepted just as the compute reset     | medium   | The outcome is specified. ABORTED is   | test=reset_compute,            |
|      | arrives disappears. The job never runs, BUSY   |          | set and BUSY is clear.                 | test=crossing_sweep            |
|      | clears and no ABORTED is set.                  |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+

The review also worked through the pair decode (normal, victim with outlier,
two victims), the product and sum widths, the 5t + 2j skew against the
5-cycle tiles, the weight chain order, the result beat order, the ping-pong
handoffs of both buffers, the outlines at 58% and 53%, the pin counts on the
tile edges and the IR split, and found them consistent. The plan's largest
column sum was corrected from 294,912 to 147,456, which still fits 24 bits.
