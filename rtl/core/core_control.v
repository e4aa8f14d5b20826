// ----------------------------------------------------------------------------
// core_control.v  Resets, job crossing and AHB-Lite registers
// ----------------------------------------------------------------------------
module core_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        test_mode,
    input  wire        hsel,
    input  wire [7:0]  haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire [31:0] hrdata,
    output wire        hreadyout,
    output wire        hresp,
    output wire        irq,
    output wire        compute_rst_n,
    output wire        job_start,
    output wire [7:0]  job_pass_len,
    output wire [15:0] job_pass_count,
    input  wire        job_done
);

    wire fabric_rst_n;
    wire crossing_rst_n;
    wire compute_in_reset;
    wire start_request;
    wire done_event;

    reset_control u_reset_control (
        .clk              (clk),
        .rst_n            (rst_n),
        .hclk             (hclk),
        .hresetn          (hresetn),
        .test_mode        (test_mode),
        .compute_rst_n    (compute_rst_n),
        .fabric_rst_n     (fabric_rst_n),
        .crossing_rst_n   (crossing_rst_n),
        .compute_in_reset (compute_in_reset)
    );

    job_crossing u_job_crossing (
        .hclk           (hclk),
        .crossing_rst_n (crossing_rst_n),
        .start_request  (start_request),
        .done_event     (done_event),
        .clk            (clk),
        .compute_rst_n  (compute_rst_n),
        .job_start      (job_start),
        .job_done       (job_done)
    );

    ahb_regs u_ahb_regs (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .fabric_rst_n     (fabric_rst_n),
        .compute_in_reset (compute_in_reset),
        .done_event       (done_event),
        .start_request    (start_request),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hrdata           (hrdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .irq              (irq),
        .pass_len         (job_pass_len),
        .pass_count       (job_pass_count)
    );

endmodule
