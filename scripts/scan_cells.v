// ----------------------------------------------------------------------------
// scan_cells.v  Scan flop and clock gate models for the shift run
// ----------------------------------------------------------------------------

// The kit's models of these cells update their outputs in the same region
// as the clock tree's buffers, so a flop behind a shallower branch could
// pass its new value on within one edge. These update after the edge.

`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input      D; \
    input      SE; \
    input      SI; \
    input      CLK; \
    always @(posedge CLK) \
        QN <= ~(SE ? SI : D); \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
    output wire GCLK; \
    input       ENA; \
    input       SE; \
    input       CLK; \
    reg         open; \
    always @(CLK or ENA or SE) \
        if (!CLK) \
            open = ENA | SE; \
    assign GCLK = CLK & open; \
endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
