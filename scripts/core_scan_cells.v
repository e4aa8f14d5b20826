// ----------------------------------------------------------------------------
// core_scan_cells.v  Flops with asynchronous set and reset for the shift run
// ----------------------------------------------------------------------------

// The top's few flops with asynchronous set or reset are no scan flops. Like
// the scan flop models, these update after the clock edge.

`define SET_RESET_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
    output reg QN; \
    input      D; \
    input      RESETN; \
    input      SETN; \
    input      CLK; \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
        if (!RESETN) \
            QN <= 1'b1; \
        else if (!SETN) \
            QN <= 1'b0; \
        else \
            QN <= ~D; \
endmodule

`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
