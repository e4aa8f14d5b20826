// ----------------------------------------------------------------------------
// reset_sync.v  Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------
module reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign reset_out_n = test_mode ? reset_in_n : stage2_q;

endmodule
