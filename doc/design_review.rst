=========================
Garret-GEMM design review
=========================

The plan of the core was reviewed against the requirements before design
work began. Rows R1 to R10 are the faults that this review showed with a
failing case, and rows S1 to S5 are faults found by a second reading of the
revised plan. Every fix below is part of the Garret-GEMM core specification
and the Garret-GEMM interface.

The findings are listed in the following table. A covering test named as
test=NAME is a run of the core testbench. ``make bench-sim`` runs all
eleven of them at the 941 ps clock: test=workload, test=random with seeds 1
to 3, test=passes, test=regs, test=reset_compute, test=reset_fabric,
test=reset_both, test=reset_start and test=reset_done. ``make random-start``
repeats the five reset runs from three random start states of the core, and
``make four-state`` checks in a four-state simulation that the control
outputs are known once reset has acted. Where nothing covers a row yet, the
table says so.

+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| Row  | Failing case                                   | Severity | Fix, or reason for none                | Covering test or run           |
+======+================================================+==========+========================================+================================+
| R1   | With M = 64 and passes back to back, pass p    | high     | Passes start at least M + D cycles     | test=passes (P = 2 and 3,      |
|      | writes rows 61 to 63 of a bank in the same     |          | apart (D = 3). The throughput case was | M = 64 back to back), and the  |
|      | three cycles in which pass p+1 reads rows 0 to |          | recomputed at 96.3% planned, and no    | wrapper assertion against a    |
|      | 2 of it. Each macro has one port, so three     |          | other bubble is allowed at a pass      | read and a write in one cycle  |
|      | rows at every boundary are lost or stale.      |          | boundary. Run test=workload measures   |                                |
|      |                                                |          | 96.2%.                                 |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R2   | One reset alone upsets the crossing toggles.   | high     | Each reset is crossed into the other   | test=reset_compute,            |
|      | After a finished job, rst_n alone flips the    |          | domain with asynchronous assertion,    | test=reset_fabric              |
|      | DONE toggle and reports DONE and irq for an    |          | and either reset clears the crossing   |                                |
|      | aborted job. hresetn alone lets the compute    |          | state of both domains. ABORTED is set  |                                |
|      | side see a START that was never written. A     |          | from the crossed compute-reset level   |                                |
|      | compute reset during the first job sets no     |          | while BUSY.                            |                                |
|      | ABORTED.                                       |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R3   | BUSY becomes visible only after a round trip.  | high     | The fabric keeps its own BUSY, set by  | test=regs (START, STATUS read  |
|      | A STATUS read right after START returns        |          | the accepted START and cleared only by | and PASS_LEN write back to     |
|      | BUSY = 0 for 4 to 5 hclk cycles, a PASS_LEN    |          | DONE, ABORTED or the crossed compute   | back, clk phase stepped over   |
|      | write in that window is accepted and can reach |          | reset. The compute side captures       | one hclk period in 16 steps)   |
|      | the running job half old and half new, and a   |          | PASS_LEN and PASS_COUNT once.          |                                |
|      | second START flips the request back.           |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R4   | The error for START while BUSY depended on     | medium   | Every error is decided in the address  | test=regs (every ERROR case),  |
|      | HWDATA, which arrives 1.0 ns into the data     |          | phase. CTRL holds only START, and the  | STA in func mode               |
|      | phase, while HREADYOUT and HRESP are due 1.0   |          | interrupt enables moved to IRQ_ENABLE. |                                |
|      | ns before the next edge. The path has 2.0 -    |          |                                        |                                |
|      | 1.0 - 1.0 - 0.028 = -0.028 ns of slack.        |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R5   | res_ready registered at the first flop. With   | high     | res_ready drives the load enable of    | test=random (seeds 1 to 3),    |
|      | beat k on the output and res_valid high, the   |          | the result output register directly,   | test=passes                    |
|      | core cannot tell at that edge whether the beat |          | within the 533 ps inner budget.        |                                |
|      | was taken, so beat k is lost or sent twice.    |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R6   | The kit's SRAM model ORs every write into the  | high     | The project models each macro itself   | every run, with the project's  |
|      | old word and starts as X. Writing 0x21 into an |          | (a write replaces the word, rd_out     | SRAM models. The wrapper's own |
|      | unwritten word stores X bits, and writing 0x0F |          | goes X after a cycle without ce_in,    | test was a scratch run, not    |
|      | over 0x21 stores 0x2F.                         |          | unknown controls corrupt the array)    | part of the bench.             |
|      |                                                |          | and names these models in the sign-off |                                |
|      |                                                |          | macro entries.                         |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R7   | The interface was fixed at COLS = 12 although  | medium   | 2 x COLS words per pass, a gearbox     | COLS = 9, 10 and 11 elaborated |
|      | COLS is open. At COLS = 11 a pass needs 22     |          | from 64 to 8 x COLS bits, and          | and simulated with a scratch   |
|      | words and a 64-to-88-bit gearbox, and at       |          | ceil(COLS / 4) beats and SRAMs per     | end-to-end test, not the       |
|      | COLS = 8 a row takes two beats and a bank two  |          | bank. COLS is fixed at 12, the largest | bench. Synthesis at COLS = 11, |
|      | SRAMs, so the core has eight SRAMs.            |          | value that keeps ten SRAMs.            | 13 and 14 (runs tile_cols11,   |
|      |                                                |          |                                        | tile_cols13, tile_cols14).     |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R8   | Abutment hold was budgeted for zero skew       | high     | One balanced spine feeds all tile      | make check-clock: adjacent     |
|      | between tiles. With the clock of u_tile4 20 ps |          | clock pins, with at most 15 ps between | tile clock pins 1.2 ps apart   |
|      | after that of u_tile3 at FF and 5% OCV on the  |          | adjacent tiles at SS and FF. The tile  | at SS, 0.8 ps at FF; make      |
|      | unshared trees, the sum and weight-chain paths |          | pads the hold of psum_in and wgt_in    | flat-timing: worst hold at FF  |
|      | miss hold by about 30 ps, and the top has no   |          | for a neighbour 15 ps early with OCV   | +8.1 ps, tile port paths       |
|      | net on which to pad them.                      |          | on both trees, and its views are       | included (run release).        |
|      |                                                |          | written without a driving cell.        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R9   | The skew feeder was undersized. Its 296 stages | medium   | The delay lines are written for        | run core_synth (feeder 3,084   |
|      | of 9 bits are 2,664 flops, and with            |          | alternating polarity and gated when    | cells, 2,664 of them           |
|      | inverting-output flops a plain delay line adds |          | idle, with a budget of 3,500 to 5,500  | delay-line flops)              |
|      | an inverter at every stage, which takes the    |          | cells.                                 |                                |
|      | top to 19,000 to 21,500 cells.                 |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| R10  | If one flag swapped both rows of a pair at     | medium   | The odd row swaps one cycle after the  | test=passes (abutting passes,  |
|      | once, the last vector of a pass would meet the |          | even row, with its own element.        | weights changing at every      |
|      | next pass's weights in every odd row whenever  |          |                                        | pass)                          |
|      | passes abut.                                   |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S1   | A write pipelined directly behind START has    | high     | An accepted CTRL write in its data     | test=regs                      |
|      | its address phase in START's data phase,       |          | phase with HWDATA[0] = 1 counts as     |                                |
|      | before BUSY is set. It passes the BUSY check   |          | BUSY in the address-phase decision.    |                                |
|      | and changes PASS_LEN or PASS_COUNT of the job  |          | There HWDATA[0] meets the response     |                                |
|      | being started.                                 |          | flops through one gate, which leaves   |                                |
|      |                                                |          | about 0.97 ns.                         |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S2   | The crossed compute reset asserts              | high     | The level passes two further hclk      | test=reset_compute (rst_n      |
|      | asynchronously into synchronous fabric logic.  |          | flops before BUSY, ABORTED and the     | stepped in 20 ps steps across  |
|      | At the edge where it arrives, BUSY can clear   |          | error decision. Received event toggles | an hclk edge)                  |
|      | while ABORTED misses the level and stays 0.    |          | are delayed two cycles longer, so that |                                |
|      |                                                |          | a toggle cleared by the reset is       |                                |
|      |                                                |          | masked.                                |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S3   | The top's IR analysis carried no current for   | medium   | Each tile's power from its own         | Top sign-off of run release:   |
|      | the eight tiles, so the top grid would be      |          | workload run is applied at its supply  | each tile counts with the      |
|      | sized for the SRAMs and top cells alone.       |          | pins in the top's analysis, before the | 6.898 mW of its own run, and   |
|      |                                                |          | top grid is sized.                     | the top's drop is 0.79% (tile  |
|      |                                                |          |                                        | 0.30%).                        |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S4   | An access in the first hclk cycle after        | high     | The address phase is recorded by flops | test=reset_fabric,             |
|      | hresetn rises is acknowledged while the        |          | reset directly by hresetn, and the     | test=reset_both (access in the |
|      | synchronized reset still holds the registers,  |          | data phase is held with HREADYOUT low  | first cycle after the reset)   |
|      | so a write is lost.                            |          | until the synchronized reset ends.     |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+
| S5   | A START accepted just as the compute reset     | medium   | The outcome is specified. ABORTED is   | test=reset_start               |
|      | arrives disappears. The job never runs, BUSY   |          | set and BUSY is clear.                 |                                |
|      | clears and no ABORTED is set.                  |          |                                        |                                |
+------+------------------------------------------------+----------+----------------------------------------+--------------------------------+

The review also worked through the pair decode (normal, victim with outlier,
two victims), the product and sum widths, the 5t + 2j skew against the
5-cycle tiles, the weight chain order, the result beat order, the ping-pong
handoffs of both buffers, the outlines at 58% and 53%, the pin counts on the
tile edges and the IR split, and found them consistent. The plan's largest
column sum was corrected from 294,912 to 147,456, which still fits 24 bits.

Findings on the routed design
=============================

Rows T1 to T6 are findings on the routed and signed-off design of the
first landing. They are listed in the following table with the fix and the
run that shows it.

=====  =====================================================  ==============================================  ===============================
Row    Finding                                                Fix, or reason for none                         Covering test or run
=====  =====================================================  ==============================================  ===============================
T1     The tile views were up to 24.3 ps off flat timing at   The top's chains run through tile chains of a   make model-compare, run
       SS on scan_in[1..3], where a tile's scan output fed    pair of tiles in turn (specification, section   model_error_pairs: 1.9 ps at
       its own next chain and flat timing removed clock       7), and scan_in takes the abutment's hold       SS, 1.2 ps at TT, 0.8 ps at FF
       pessimism inside the tile that a view cannot carry.    budget.                                         in func and capture
T2     Four mutants survived the draw with no test.           The specification states the behaviour each     tb/gemm_core_checks.sv in make
                                                              breaks. Checks inside the units catch all four  bench-sim and make random-start;
                                                              in the simulator's bench. The sign-off bench    runs/mutants.rst gives the
                                                              may not reach inside the design, so the draw    argument for each survivor
                                                              is unchanged.
T3     The flow had no post-route ECO stage.                  Stage 5_3_eco at both levels repairs what the   runs/eco.rst
                                                              routed layout still misses and reports it.
T4     Three reset crossings are taken on their reasons.      Each is described with its flops, assertion,    test=reset_compute,
                                                              release and bench runs (specification,          test=reset_done,
                                                              section 7). None fits a standard scheme.        test=reset_fabric
T5     The core's figures rest on typical-only SRAM views.    Marked as estimates in the README, the          none
                                                              specification and the integration notes.
T6     The planned size of 209,000 cells was never in reach   The planned size is corrected to the measured   make check-cells
       at COLS = 12.                                          counts (specification, sections 1 and 5).
=====  =====================================================  ==============================================  ===============================

Review of release 1.1
=====================

The PROGRESS change of release 1.1 adds a crossing from clk to hclk, so its
design was reviewed against the requirements before the RTL was patched.
The reviewer had no part in the change and read the requirements, the
specification and the interface. It worked through a job start, the last
pass against DONE, a compute reset in each cycle around a count change, the
fabric reset, both resets, back-to-back jobs, the minimum reset length, the
lag bound and the wrap of the 17-bit count. It showed four faults, listed
in the following table. It found none in the fabric reset, both resets, the
minimum reset length (the new chain of 6.8 ns lies inside the 14.8 ns
bound) or the wrap of the count.

=====  =====================================================  ==============================================  ===============================
Row    Failing case                                           Fix, or reason for none                         Covering test or run
=====  =====================================================  ==============================================  ===============================
P1     medium: rst_n falls 0.5 ns before the edge that        The pass-written strobe is gated by the         test=progress (compute reset
       writes the last row of pass k. The wrappers hold the   compute reset, as the macros' enables are, so   stepped across the strobe), the
       macros' enables low, so the row is not written, but    a row that is not written is not counted. A     pass check in the unit checks
       the strobe flop still counts pass k.                   pass whose edge meets the assertion may or may
                                                              not be counted (interface, section 3).
P2     low: a PROGRESS read whose address phase ends at the   The interface states that a read returns the    test=regs and test=progress
       edge of an accepted START's data phase returns the     crossed count before the edge less the base     (read pipelined behind START,
       last job's P, if base and flag are read before the     after it, and the RTL forces 0 in that cycle.   after a finished job)
       edge.
P3     low: with a stale DONE, "from the STATUS read that     The span is defined from the edge at which the  test=progress and test=workload
       first shows DONE" does not give the P window, nor      DONE event sets STATUS.DONE until the next      (PASSES = P from the DONE read
       its end at hresetn.                                    accepted START or hresetn.                      on, 0 after hresetn)
P4     low: the lag bound fails if the Gray word takes 1.95   The constraints bound every path from clk to    sign-off timing in func mode at
       ns to reach the first synchronizer stage.              hclk to 941 ps, and the derivation now states   SS and FF (crossing max delay),
                                                              it (specification, section 7).                  the lag check in the unit checks,
                                                                                                              its late case in make
                                                                                                              progress-late-sync
=====  =====================================================  ==============================================  ===============================

Findings of the release review
==============================

Rows F1 to F5 are the findings of the review of release 1.0. They are
listed in the following table with the fix and the run that shows it.

=====  =====================================================  ==============================================  ===============================
Row    Finding                                                Fix, or reason for none                         Covering test or run
=====  =====================================================  ==============================================  ===============================
F1     The core's abstract closed the 30 x 30 um keep-out on  The abstract leaves the keep-out open below     make views, run views_keepout:
       M1 to M7, so the chip could not place its thermal      M6 with an OVERLAP footprint and keeps it       both read-backs pass, and fail
       monitor there.                                         closed on M6 and M7. The read-back checks the   on release 1.0's abstract and on
                                                              abstract and that the GDS holds nothing on M1   a GDS with a stray M3 shape
                                                              to M5 there (integration notes, section on
                                                              the keep-out).
F2     The README cited an annotated tag that does not        The README keeps a release table of commits     README, section on releases
       travel with the repository.                            and run records and cites no tag.
F3     The release record did not give make signoff's exit    The release record of 1.1 gives it.             runs release_1_1 and
       status.                                                                                                release_1_1b: exit status 0,
                                                                                                              4,589 s
F4     Stage keys left out scripts run through exec           Every key covers every script that a covered    run stage_keys: 29 of 29 keys
       (scripts/write_spef.tcl in the ECO stage), the level   script names and the files that settings name,  equal in three build folders,
       corners and the FF tile view, and held the build       and names build files from the run folder.      none rewritten on a touch
       folder's path.
F5     The flow's routed timing at the top read 65.8 ps more  The ECO and fill stages time on wires           runs flow_timing_parts and
       pessimistic at SS setup than sign-off's, from the      extracted from the written DEF, with the        flow_timing_stages: top 85.5
       layout tool's aim at sign-off (crosstalk and a 1.04    constraints read again and the aim off.         against 81.8 ps, tile 43.9
       share), and the tile's final report timed without      The released databases stay byte-identical.     against 42.5 ps
       wires.
=====  =====================================================  ==============================================  ===============================

Review of the 1200 MHz grade
============================

The plan of the 1200 MHz grade (specification, section 11) was reviewed
against the requirements before the first flow change was committed. The
reviewer had no part in the plan and read the requirements, the
specification, the interface, the port budgets and the constraints. It worked through the port
budgets of both levels, every crossing bound, the lag bound, the order of
DONE and PASSES, the minimum reset length, the latencies and throughput
counted in cycles, the scan chains and the utilization rule at a fixed
outline. It showed ten faults, listed in the following table. It found none
in the core and tile budgets, the crossing and lag bounds, the order of DONE
and PASSES, or the figures counted in cycles.

=====  =====================================================  ==============================================  ===============================
Row    Failing case                                           Fix, or reason for none                         Covering test or run
=====  =====================================================  ==============================================  ===============================
Q1     high: the res_ready tree to u_result.outstanding was   The grade places the core anew with SLVT        run grade_trial (+79.4 ps at
       the core's worst path in release 1.1 (81.6 ps at 941   allowed; the inner half is stated in sections   placement), sign-off timing of
       ps); with the 380 ps budget fixed it keeps 425 ps      4 and 11 of the specification. An RTL change    gemm_core_1200
       inside and would miss by about 26 ps.                  is not allowed there, since it would change
                                                              the port behaviour.
Q2     medium: nothing showed that the grade closes; the      Both levels were taken through placement at     run grade_trial
       tile's release slack of 42.5 ps reads -65.5 ps at 833  833 ps from release 1.1's RTL before the plan
       ps.                                                    was committed.
Q3     medium: "must not exceed 58%" fails on release 1.0's   The rule is stated as the checks read it:       make gemm_tile_1200-check-
       own floorplan (58.05%).                                within half a point at the floorplan, one       floorplan, make grade-own-
                                                              point on the routed layout.                     checks
Q4     low: the list of flops off the chains left out         Section 11 lists them after section 7 and says  none (document)
       act_ready, wgt_ready, res_valid, hreadyout_q and       that no fault coverage is computed.
       hresp_q, and pointed to a coverage figure that was
       never computed.
Q5     low: the pass count's reset chain left out the total   Recounted in sections 7 and 11. The 14.8 ns     none (document)
       register: 3 clk + 3 hclk, not 2 hclk, also in section  and 14.5 ns of rst_n still govern.
       7 (8.82 ns, not 6.82 ns).
Q6     low: two tiles' scan budgets add up to 666.4 ps        Section 11 states that these paths are closed   sign-off timing of
       against the 843 ps that the path between them needs    at the top through both tiles' views and in     gemm_core_1200 in all modes,
       (4000 against 5010 ps in shift).                       flat timing, not by the tile budgets; the       make grade-flat-timing
                                                              core's test port row is added.
Q7     low: section 7 said the hresetn release is bounded to  Section 7 says one clk period of the mode.      none (document)
       one hclk period, where the constraints give one clk
       period.
Q8     low: "at its own period" left open at which period     Section 11 states that sign-off and the         sign-off bench of
       the bench runs; it falls back to 941 ps without        grade's runs pass +period_ns=0.833; the four-   gemm_core_1200
       +period_ns.                                            state check keeps its 941 ps clock (locked
                                                              bench).
Q9     low: the interface, the port budgets and the           Each names the grade; section 11 says that the  none (document)
       integration notes describe only 941 ps, and the grade  grade core is built and signed off on the
       core's tile views were not named.                      grade tile's views.
Q10    low: the pre-routing timing settings held the layout   The settings name only the reading              runs grade_trial and flow_gap
       tool's option values in the level settings.            (pre_route_timing tables); the tool's options
                                                              stay in its hook.
=====  =====================================================  ==============================================  ===============================

Review of the tape-out build
============================

The plan of the tape-out build (specification, section 12) was reviewed
against the requirements before the first flow change was committed. Rows
U1 to U3 came with the plan. The reviewer had no part in it and read the
requirements, the specification, the measurement of the spare's cost, the
flow-to-sign-off gaps, the level settings and the locked limits, and timed
release 1.2's routed levels with the flow's and with sign-off's extracted
wires. It worked through the cluster content and grid, the reach and share
at both levels, the recovery margin against each endpoint's gap and
against the drivers that recovery leaves, the clocks and scan inputs of the
spare flops and the multiplexer built from spares. It showed eight faults,
rows U4 to U11 in the following table. It found the cluster area, the
tile's grid and reach, the top's grid reach, the share at both levels, the
threshold swap's footprints and the locked limits consistent.

=====  =====================================================  ==============================================  ===============================
Row    Failing case                                           Fix, or reason for none                         Covering test or run
=====  =====================================================  ==============================================  ===============================
U1     high: recovery down to the bare flow-to-sign-off gap   The recovery margin is the largest final-stage  recovery stage record (no
       leaves 1 to 4 ps, and one RVT spare NAND2 at the       gap plus one spare gate at the level's reach,   swapped cell below the margin),
       tile's 15 um reach costs about 38 ps at SS (75 ps at   and paths below it keep their cells (rows U4    make spare-check-recovery, the
       the top's 40 um), which a metal-only change cannot     and U5 set its figures).                        metal-only trials (make
       buy back.                                                                                              spare-trials,
                                                                                                              spare-trials-xor)
U2     medium: spare flops fixed against repair stop the      Spare gates and ties are marked dont_touch at   make spare-check-spares,
       tree builder, which must connect their clock pins,     insertion. Spare flops are marked after the     scan shift through every
       and chain stitching must reach their scan pins.        tree, and the spare check holds every spare to  chain with the spare flops
                                                              its map.
U3     low: no spare flop could hold a port handshake, as a   Clusters within 40 um of the handshake and      make spare-check-spares
       scan flop has no asynchronous clear.                   address-phase flops also hold one flop with an  (count and distance of the
                                                              asynchronous clear, off the chains.             reset flops)
U4     high: the reserve was measured behind an SLVT          The reserve is measured behind the weakest      run spare_cost (three drivers),
       inverter, but recovery leaves RVT drivers. An LVT      driver that recovery leaves, an RVT x1 cell:    the metal-only trial
       XOR at 18 um behind an INVx1 RVT costs 76.0 ps, so a   76.0 ps in the tile and 136.1 ps in the top.
       path recovered to 60 ps fails a later change by
       20.3 ps (top: 136.1 ps against 102, -38.4 ps).
U5     high: the gap term took the worst path's gap (4.3      The gap term is the largest gap of one          make spare-check-recovery
       ps), but single endpoints differ more: u_result's      endpoint (8 and 13 ps). The check then failed   (sign-off slack through every
       res_valid reads 153.4 ps in the flow and 140.8 ps at   on the first tape-out build, whose swapped      swapped cell against the
       sign-off (12.7 ps), a tile product flop 8.0 ps.        cells showed 15.6 and 44.3 ps, so the margins   reserve), run spare_signoff
                                                              are 92 ps and 181 ps.
U6     medium: every tile register and the top's feeder sit   A spare flop takes the clock net, gated or      make spare-check-spares (clock
       behind clock gates. A spare flop on the ungated root   not, that most registers of its domain within   net of each spare flop), the
       keeps capturing while array_en is low, so a stage      reach have, so it joins their branch of the     tile latency check
       added with it drops or repeats values.                 tree.
U7     low: a spare flop may move after insertion by the      Spare flops are fixed in place from insertion   make spare-check-spares (each
       placer's displacement limit (10 um), so it can lie     on and marked dont_touch after the tree, and    spare within 2.7 um of its
       27.6 um from a tile register while the check           the check holds every spare within 2.7 um of    cluster's center, place as
       measures reach to the cluster's center.                its cluster's center.                           inserted)
U8     low: the spare flop's scan enable was not named, and   The scan enable of a spare flop is put on the   make spare-check-spares, scan
       a tie on it breaks shift (low) or passes unseen        level's scan_en at insertion, and the check     shift through every chain
       (high).                                                fails where it is not.
U9     low: a 2:1 multiplexer cannot be built from AOI21,     The specification gives OAI21(s, INV(a),        none (document)
       INV and NAND as stated.                                NAND(b, s)) = s ? b : a.
U10    low: 1,919 um2 is the tile's floorplan area, not the   Section 12 gives the routed figures and says    none (document)
       routed 2,149.2 um2 (18 clusters are 1.17%), and the    that inverters are the most common gate.
       top's most common cell is the scan flop (5,090).
U11    low: grid points over the tile column moved to the     Grid points more than 4 um from a free row      make spare-check-spares
       feeder strip stack up to three clusters at one place   span are dropped, clusters are added only for   (cluster count and share)
       (62 clusters, 2.9% of the top's cell area).            registers out of reach, and clusters that
                                                              others cover are dropped.
=====  =====================================================  ==============================================  ===============================

Review of the metal-only change
===============================

The plan of release 1.4 (specification, section 13) came with rows W1 to
W5 in the following table, from one review of the plan against the
requirements before it was filed. Rows V1 and V2 are findings on release
1.3 that release 1.4 takes up.

=====  =====================================================  ==============================================  ===============================
Row    Failing case                                           Fix, or reason for none                         Covering test or run
=====  =====================================================  ==============================================  ===============================
W1     medium: ERROR on a spare scan flop, reset from the     ERROR takes the hclk reset flop of cluster 0,   test=reset_fabric (error_reset:
       synchronized fabric reset, depends on the              cleared by hresetn like the response flops,     three errored accesses in the
       synchronizer. An access in error accepted at the       and stays off the chains.                       first cycle after the release,
       first edge after hresetn rises sets ERROR at the                                                       at five release phases, with
       next, and the fabric reset clears it again if the                                                      the late synchronizer model
       synchronizer missed the first edge, so a STATUS read                                                   too), crossing entry of the
       returns 1 or 0 for the same bus sequence.                                                              flop in sign-off
W2     low: the patch base was named as release 1.1's RTL.    The base is the RTL that release 1.3 was built  sign-off equivalence of
       Had release 1.2 changed RTL, the resynthesized 1.4     from, release 1.1's patched RTL, as releases    release 1.3's routed core
       netlist would miss that change.                        1.2 and 1.3 changed none.                       against the synthesis of
                                                                                                              release 1.1's patched RTL,
                                                                                                              before the change (runs
                                                                                                              release_1_3 and
                                                                                                              release_1_4), and of the
                                                                                                              changed core against the
                                                                                                              patched copy's (run
                                                                                                              metal_signoff)
W3     medium: taking spares breaks the reach and share       Share and reach describe release 1.3's          make metal-own-checks (spares
       targets. Taking cluster 0's hclk reset flop leaves     insertion. Release 1.4 reports the spares       taken and left per cluster,
       the nearest hclk reset flop more than 40 um from       taken, those left in each cluster and the       reach left), make
       the AHB-Lite address-phase flops.                      reach that remains.                             metal-check-spares-bad
W4     low: "an errored transfer changes no state" now        The specification says that an access in        test=regs (error_kinds: every
       contradicts ERROR, and a bench written from the        error changes no state but ERROR.               error kind with STATUS read
       specification expects STATUS 0x0 after an errored                                                      before and after)
       PASS_LEN write and reads 0x8.
W5     low: the rule that a set beats a clear at one edge     The specification says that the set and the     bench assertion in
       cannot be exercised, since the set edge ends a cycle   clear never meet at one edge.                   gemm_core_tb.sv, unit check
       with hreadyout low, where no data phase ends, so the                                                   in gemm_core_checks.sv,
       mutant with the clear winning survives.                                                                equivalent mutant named in
                                                                                                              run metal_bench
V1     medium: the core's Liberty views read hresetn about    Release 1.4's views keep the reset arcs, and    make metal-reset-ports, run
       250 ps optimistic at SS, because the resets' bound     the integration notes give, per corner, the     metal_signoff, integration
       ignores clock latency.                                 arrival and required time of both reset ports   notes section 10. Release
                                                              from the netlist and SPEF. Release 1.5's views  1.5's view check: both ports
                                                              write the reset arcs from ideal clocks.         1.7 to 7.9 ps pessimistic at
                                                                                                              SS, TT and FF (run
                                                                                                              low_power_checks, section 4)
V2     medium: a metal-only change on a net that also         The registers whose D pin has less setup slack  make metal-reach
       carries a path below the recovery margin has only      at SS than the level's spare reserve are        (doc/metal_reach_tile.txt,
       that path's slack.                                     counted per unit and listed, from the routed    doc/metal_reach_core.txt)
                                                              1.4 core and the 1.3 tile.
=====  =====================================================  ==============================================  ===============================

Review of release 1.4
=====================

The findings of one review of release 1.4 after its release are given in
the following table, with what was done for each.

=====  =====================================================  ==============================================  ===============================
Row    Failing case                                           Fix, or reason for none                         Covering test or run
=====  =====================================================  ==============================================  ===============================
R1     low: the release 1.4 document quotes the working       The document quotes run release_1_4's line,     run release_1_4
       build's verdict line (30 passed, record not            31 passed with the record check.
       applicable) as the release's.
R2     low: the README had grown to 10.8 kB, with a column    The README keeps the design, the picture, the   none, a document change
       of targets for each of five releases.                  targets of releases 1.1 and 1.4, the release
                                                              table, the open items a user needs and the
                                                              commands. The rest stands in the release
                                                              documents.
R3     medium: row V1 stays open. The core's Liberty views    The cause is in the view writer's input: the    run reset_views (make
       read hresetn up to 299.1 ps and rst_n up to 93.0 ps    reset arcs take off the capturing clock's       reset-views-trial); released
       optimistic at SS.                                      insertion, which the resets' bound with         views unchanged, item listed
                                                              -ignore_clock_latency never adds back. Trial    until a build mends it
                                                              views whose reset arcs are written from ideal
                                                              clocks read both ports 0.6 to 6.3 ps
                                                              pessimistic at SS, TT and FF, the method for
                                                              the next build's views.
=====  =====================================================  ==============================================  ===============================

Review of the power-recovery plan
=================================

The findings on the plan of release 1.5 (specification, section 14) are
listed in the following table. Ranks and section 6 are those of
Garret-GEMM release 1.4 power. A row stays open until its covering run is
recorded.

=====  =====================================================  ==============================================  ===============================
Row    Failing case                                           Fix, or reason for none                         Covering test or run
=====  =====================================================  ==============================================  ===============================
X1     high: kept on the rule of 36.7 ps less at most the     A measure is kept only while its level keeps    run low_power_tile: ranks 2 and
       recovery margin, zero-operand gating would leave a     at least 0 ps of setup at SS and of hold at FF  4 together kept on slack; run
       tile at -3 ps of setup. The tile's worst path (36.7    in sign-off, every path below the recovery      zero_operand: the tile drew
       ps at SS) runs from a PE product register to its sum   margin keeps its cells, and the build's         7.930 mW with rank 4 and 7.747
       register, where the zero mask enters, and the tree     figures show its saving. Rank 4 is not built    mW without, setup 26.1 and
       trial of rank 2 already takes 10 to 13 ps there.       (specification, section 14).                    24.0 ps. Closed.
X2     medium: a split of the abutment hold budget only       Rank 3 credits only delay that the launching    run abutment_budget: N of 53.5
       moves hold cells within the tile, since every tile     side already has: its clock to output at FF,    and 63.5 ps at FF on release
       both launches and receives. With N the launching       its output path as held by a minimum output     1.3's tile, credit of 36 ps
       side's delay credited at FF (22 ps in Port Budgets,    delay, and variation on the latency that its    (Port Budgets, section 4); run
       section 2.2), each copy keeps pad - (N - 22) ps of     own check holds. It is rated at (N - 22)/38 of  low_power_checks, section 4:
       hold cells whatever the split, and removing all 733    2.1 mW, with N measured (specification,         flat hold +7.2 ps at FF over
XX
X3     medium: gating that holds only the product register    On a zero element the pair decoder keeps the    run low_power_bench: assertions
       leaves the multipliers switching, since the decoder's  row's mantissa and shift registers, the row's   on the zero flags and held
       mantissa still drops to 0 on a zero element. The net   product registers hold, and a registered zero   inputs, each failed on a broken
       saving would be 0.4 to 0.8 mW.                         flag makes each PE add zero (specification,     copy; first layout's flat
                                                              section 14).                                    report, multipliers -1.06 mW
                                                                                                              and product registers -1.91 mW
                                                                                                              (run power_goal). Closed; the
                                                                                                              measure was then dropped (X1).
X4     medium: the goal rested on the ranks' savings as       The ranks are restated with the gates' own      runs port_lift and
       section 6 words them. With rank 5 limited to           power. With rank 4 isolating the multipliers,   power_report_1_5, section 5:
       registers that have a load enable (about 0.75 mW, not  their low ends give 18.2 mW, and the goal       power_mw 153.76 mW without rank
       1.2) and rank 7 at 0, ranks 1 to 5 at their low ends   stays 156.0 mW (specification, section 14).     4; each rank's measured saving
       fell short of the 17.5 mW needed.                                                                      in Garret-GEMM release 1.5
                                                                                                              power, section 4. Closed.
=====  =====================================================  ==============================================  ===============================
