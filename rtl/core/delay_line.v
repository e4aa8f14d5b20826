// ----------------------------------------------------------------------------
// delay_line.v  Fixed delay with alternating stage polarity
// ----------------------------------------------------------------------------

module delay_line #(
    parameter WIDTH = 9,
    parameter DEPTH = 2
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    // Each stage holds the complement of the one before it, so that a flop
    // with only an inverted output needs no extra inverter.
    reg [WIDTH-1:0] stage [0:DEPTH-1];

    integer index;

    always @(posedge clk) begin
        stage[0] <= ~data_in;
        for (index = 1; index < DEPTH; index = index + 1) begin
            stage[index] <= ~stage[index-1];
        end
    end

    // Polarity restore
    generate
        if (DEPTH % 2 == 1) begin : g_odd
            assign data_out = ~stage[DEPTH-1];
        end
        else begin : g_even
            assign data_out = stage[DEPTH-1];
        end
    endgenerate

endmodule
