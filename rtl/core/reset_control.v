// ----------------------------------------------------------------------------
// reset_control.v  Compute and fabric reset synchronizers
// ----------------------------------------------------------------------------
module reset_control (
    input  wire clk,
    input  wire rst_n,
    input  wire hclk,
    input  wire hresetn,
    input  wire test_mode,
    output wire compute_rst_n,
    output wire fabric_rst_n,
    output wire crossing_rst_n,
    output wire compute_in_reset
);

    wire compute_reset_in_n;
    wire compute_view_rst_n;

    // compute domain reset
    // A fabric reset also aborts the job, so either pin resets the compute side.
    assign compute_reset_in_n = rst_n & hresetn;

    reset_sync u_compute_reset (
        .clk         (clk),
        .reset_in_n  (compute_reset_in_n),
        .test_mode   (test_mode),
        .reset_out_n (compute_rst_n)
    );

    // fabric domain reset
    reset_sync u_fabric_reset (
        .clk         (hclk),
        .reset_in_n  (hresetn),
        .test_mode   (test_mode),
        .reset_out_n (fabric_rst_n)
    );

    // compute reset seen from the fabric
    reset_sync u_compute_view_reset (
        .clk         (hclk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (compute_view_rst_n)
    );

    assign crossing_rst_n = fabric_rst_n & compute_view_rst_n;

    // compute reset level for status decisions
    // The view asserts asynchronously to hclk, so it passes two more flops
    // before BUSY, ABORTED and the CTRL error read it, and all three see one value.
    sync_2ff u_compute_reset_level (
        .clk      (hclk),
        .clear    (1'b0),
        .data_in  (~compute_view_rst_n),
        .data_out (compute_in_reset)
    );

endmodule
