// ----------------------------------------------------------------------------
// gemm_tile.v  Four-row OVP multiply-accumulate tile
// ----------------------------------------------------------------------------
`include "gemm_defs.vh"

module gemm_tile #(
    parameter COLS = `GEMM_COLS
) (
    input  wire                clk,
    input  wire [15:0]         act_code,
    input  wire [1:0]          act_first,
    input  wire                array_en,
    input  wire                wgt_shift,
    input  wire                scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]          scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]          scan_out,
    input  wire [24*COLS-1:0]  psum_in,
    input  wire [8*COLS-1:0]   wgt_in,
    output wire [24*COLS-1:0]  psum_out,
    output wire [8*COLS-1:0]   wgt_out
);

    wire                 pipe_clk;
    wire                 shadow_clk;
    wire [3:0]           swap_clk;
    wire [15:0]          row_mantissa;
    wire [11:0]          row_shift;
    wire [3:0]           row_swap;
    reg  [24*COLS-1:0]   north_sum;
    wire [24*COLS*5-1:0] sum_chain;
    wire [8*COLS*3-1:0]  weight_chain;

    genvar pair;
    genvar row;
    genvar col;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (array_en),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (wgt_shift),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    // Each row's swap gate sits behind the pipeline gate, so a swap strobe
    // held while array_en is low reloads nothing.
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_swap
            clock_gate u_swap_gate (
                .clk         (pipe_clk),
                .enable      (row_swap[row]),
                .test_enable (scan_en),
                .gated_clk   (swap_clk[row])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pair decoders
    // ------------------------------------------------------------------------
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : g_pair
            pair_decoder u_decoder (
                .clk           (pipe_clk),
                .code          (act_code[8*pair +: 8]),
                .first         (act_first[pair]),
                .even_mantissa (row_mantissa[8*pair +: 4]),
                .even_shift    (row_shift[6*pair +: 3]),
                .even_swap     (row_swap[2*pair]),
                .odd_mantissa  (row_mantissa[8*pair+4 +: 4]),
                .odd_shift     (row_shift[6*pair+3 +: 3]),
                .odd_swap      (row_swap[2*pair+1])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // North input register
    // ------------------------------------------------------------------------
    always @(posedge pipe_clk)
        north_sum <= psum_in;

    assign sum_chain[24*COLS-1:0] = north_sum;

    // ------------------------------------------------------------------------
    // PE array
    // ------------------------------------------------------------------------
    assign weight_chain[8*COLS-1:0] = wgt_in;

    // Row 2j+h keeps nibble h of pair stage j. Its weight decode also reads
    // the other nibble of that stage, as the victim rule needs both.
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_row
            for (col = 0; col < COLS; col = col + 1) begin : g_col
                localparam SHADOW_IN_LSB  = 8*COLS*(row/2) + 8*col + 4*(row%2);
                localparam SHADOW_LSB     = SHADOW_IN_LSB + 8*COLS;
                localparam PARTNER_LSB    = 8*COLS*(row/2+1) + 8*col + 4*(1-row%2);
                localparam SUM_IN_LSB     = 24*COLS*row + 24*col;
                localparam SUM_LSB        = SUM_IN_LSB + 24*COLS;

                pe u_pe (
                    .pipe_clk       (pipe_clk),
                    .swap_clk       (swap_clk[row]),
                    .shadow_clk     (shadow_clk),
                    .shadow_in      (weight_chain[SHADOW_IN_LSB +: 4]),
                    .partner_shadow (weight_chain[PARTNER_LSB +: 4]),
                    .shadow         (weight_chain[SHADOW_LSB +: 4]),
                    .act_mantissa   (row_mantissa[4*row +: 4]),
                    .act_shift      (row_shift[3*row +: 3]),
                    .sum_in         (sum_chain[SUM_IN_LSB +: 24]),
                    .sum            (sum_chain[SUM_LSB +: 24])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // South and scan outputs
    // ------------------------------------------------------------------------
    assign psum_out = sum_chain[24*COLS*5-1:24*COLS*4];
    assign wgt_out  = weight_chain[8*COLS*3-1:8*COLS*2];
    assign scan_out = 4'b0000;

endmodule
