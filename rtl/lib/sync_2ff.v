// ----------------------------------------------------------------------------
// sync_2ff.v  Two-stage synchronizer of plain flops
// ----------------------------------------------------------------------------
module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             clear,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] stage1_q;
    reg [WIDTH-1:0] stage2_q;

    always @(posedge clk) begin
        if (clear) begin
            stage1_q <= {WIDTH{1'b0}};
            stage2_q <= {WIDTH{1'b0}};
        end else begin
            stage1_q <= data_in;
            stage2_q <= stage1_q;
        end
    end

    assign data_out = stage2_q;

endmodule
