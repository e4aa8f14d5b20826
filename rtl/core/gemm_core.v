// ----------------------------------------------------------------------------
// gemm_core.v  Top of the OVP GEMM core
// ----------------------------------------------------------------------------

`include "gemm_defs.vh"

module gemm_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         act_valid,
    output wire         act_ready,
    input  wire [127:0] act_data,
    input  wire         wgt_valid,
    output wire         wgt_ready,
    input  wire [63:0]  wgt_data,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [127:0] res_data,
    output wire         res_last,
    input  wire         hsel,
    input  wire [7:0]   haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,
    output wire         irq,
    input  wire         test_mode,
    input  wire         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [8:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [8:0]   scan_out
);

    localparam COLS = `GEMM_COLS;

    // Chains are stitched after placement
    assign scan_out = 9'd0;

    // ------------------------------------------------------------------------
    // Registers and crossings
    // ------------------------------------------------------------------------

    // Synchronous reset of the logic, asynchronous clear of the port flops
    // verilator lint_off SYNCASYNCNET
    wire        compute_rst_n;
    // verilator lint_on SYNCASYNCNET
    wire        job_start;
    wire [7:0]  job_pass_len;
    wire [15:0] job_pass_count;
    wire        job_done;

    core_control u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .test_mode      (test_mode),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .irq            (irq),
        .compute_rst_n  (compute_rst_n),
        .job_start      (job_start),
        .job_pass_len   (job_pass_len),
        .job_pass_count (job_pass_count),
        .job_done       (job_done)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire        job_begin;
    wire [7:0]  pass_len;
    wire [15:0] pass_count;
    wire [1:0]  buffer_ready;
    wire        read_en;
    wire        read_buffer;
    wire [7:0]  read_row;
    wire        read_first;
    wire        read_last;
    wire        chain_loaded;
    wire        chain_take;
    wire        wgt_permit;
    wire        drain_start;
    wire        drain_first;
    wire        drain_bank;
    wire        drain_final;
    wire        final_written;
    wire        result_start;
    wire        result_bank;
    wire        result_done;
    wire        array_en;

    sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (compute_rst_n),
        .job_start      (job_start),
        .job_pass_len   (job_pass_len),
        .job_pass_count (job_pass_count),
        .job_begin      (job_begin),
        .pass_len       (pass_len),
        .pass_count     (pass_count),
        .job_done       (job_done),
        .buffer_ready   (buffer_ready),
        .read_en        (read_en),
        .read_buffer    (read_buffer),
        .read_row       (read_row),
        .read_first     (read_first),
        .read_last      (read_last),
        .chain_loaded   (chain_loaded),
        .chain_take     (chain_take),
        .wgt_permit     (wgt_permit),
        .drain_start    (drain_start),
        .drain_first    (drain_first),
        .drain_bank     (drain_bank),
        .drain_final    (drain_final),
        .final_written  (final_written),
        .result_start   (result_start),
        .result_bank    (result_bank),
        .result_done    (result_done),
        .array_en       (array_en)
    );

    // ------------------------------------------------------------------------
    // Activation path
    // ------------------------------------------------------------------------

    wire         act_buf0_read_en;
    wire         act_buf0_write_en;
    wire [7:0]   act_buf0_address;
    wire [127:0] act_buf0_data;
    wire         act_buf1_read_en;
    wire         act_buf1_write_en;
    wire [7:0]   act_buf1_address;
    wire [127:0] act_buf1_data;
    wire [127:0] act_write_data;

    act_write_path u_act_write (
        .clk               (clk),
        .rst_n             (compute_rst_n),
        .act_valid         (act_valid),
        .act_ready         (act_ready),
        .act_data          (act_data),
        .job_begin         (job_begin),
        .pass_len          (pass_len),
        .pass_count        (pass_count),
        .read_en           (read_en),
        .read_buffer       (read_buffer),
        .read_row          (read_row),
        .read_last         (read_last),
        .buffer_ready      (buffer_ready),
        .buffer0_read_en   (act_buf0_read_en),
        .buffer0_write_en  (act_buf0_write_en),
        .buffer0_address   (act_buf0_address),
        .buffer1_read_en   (act_buf1_read_en),
        .buffer1_write_en  (act_buf1_write_en),
        .buffer1_address   (act_buf1_address),
        .buffer_write_data (act_write_data)
    );

    sram_256x128 u_act_buf0 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (act_buf0_read_en),
        .write_en   (act_buf0_write_en),
        .address    (act_buf0_address),
        .write_data (act_write_data),
        .read_data  (act_buf0_data)
    );

    sram_256x128 u_act_buf1 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (act_buf1_read_en),
        .write_en   (act_buf1_write_en),
        .address    (act_buf1_address),
        .write_data (act_write_data),
        .read_data  (act_buf1_data)
    );

    wire [127:0] tile_code;
    wire [15:0]  tile_first;

    skew_feeder u_feeder (
        .clk          (clk),
        .rst_n        (compute_rst_n),
        .scan_en      (scan_en),
        .read_en      (read_en),
        .read_buffer  (read_buffer),
        .read_first   (read_first),
        .buffer0_data (act_buf0_data),
        .buffer1_data (act_buf1_data),
        .tile_code    (tile_code),
        .tile_first   (tile_first)
    );

    // ------------------------------------------------------------------------
    // Weight path
    // ------------------------------------------------------------------------

    wire              wgt_shift;
    wire [8*COLS-1:0] shift_data;
    wire              wgt_buf0_read_en;
    wire              wgt_buf0_write_en;
    wire [7:0]        wgt_buf0_address;
    wire [63:0]       wgt_buf0_data;
    wire              wgt_buf1_read_en;
    wire              wgt_buf1_write_en;
    wire [7:0]        wgt_buf1_address;
    wire [63:0]       wgt_buf1_data;
    wire [63:0]       wgt_write_data;

    weight_loader u_weight_loader (
        .clk               (clk),
        .rst_n             (compute_rst_n),
        .wgt_valid         (wgt_valid),
        .wgt_ready         (wgt_ready),
        .wgt_data          (wgt_data),
        .job_begin         (job_begin),
        .pass_count        (pass_count),
        .permit            (wgt_permit),
        .chain_take        (chain_take),
        .chain_loaded      (chain_loaded),
        .wgt_shift         (wgt_shift),
        .shift_data        (shift_data),
        .buffer0_read_en   (wgt_buf0_read_en),
        .buffer0_write_en  (wgt_buf0_write_en),
        .buffer0_address   (wgt_buf0_address),
        .buffer1_read_en   (wgt_buf1_read_en),
        .buffer1_write_en  (wgt_buf1_write_en),
        .buffer1_address   (wgt_buf1_address),
        .buffer_write_data (wgt_write_data),
        .buffer0_data      (wgt_buf0_data),
        .buffer1_data      (wgt_buf1_data)
    );

    sram_256x64 u_wgt_buf0 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (wgt_buf0_read_en),
        .write_en   (wgt_buf0_write_en),
        .address    (wgt_buf0_address),
        .write_data (wgt_write_data),
        .read_data  (wgt_buf0_data)
    );

    sram_256x64 u_wgt_buf1 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (wgt_buf1_read_en),
        .write_en   (wgt_buf1_write_en),
        .address    (wgt_buf1_address),
        .write_data (wgt_write_data),
        .read_data  (wgt_buf1_data)
    );

    // ------------------------------------------------------------------------
    // Tile column
    // ------------------------------------------------------------------------

    wire [24*COLS-1:0] tile_sums    [0:7];
    wire [8*COLS-1:0]  tile_weights [0:7];
    // verilator lint_off UNUSEDSIGNAL
    wire [3:0]         tile_scan    [0:7];
    // verilator lint_on UNUSEDSIGNAL

    gemm_tile u_tile0 (
        .clk       (clk),
        .act_code  (tile_code[15:0]),
        .act_first (tile_first[1:0]),
        .array_en  (array_en),
        .wgt_shift (wgt_shift),
        .scan_en   (scan_en),
        .scan_in   (4'b0000),
        .scan_out  (tile_scan[0]),
        .psum_in   ({24*COLS{1'b0}}),
        .wgt_in    (shift_data),
        .psum_out  (tile_sums[0]),
        .wgt_out   (tile_weights[0])
    );

    gemm_tile u_tile1 (
        .clk       (clk),
        .act_code  (tile_code[31:16]),
        .act_first (tile_first[3:2]),
        .array_en  (array_en),
        .wgt_shift (wgt_shift),
        .scan_en   (scan_en),
        .scan_in   (4'b0000),
        .scan_out  (tile_scan[1]),
        .psum_in   (tile_sums[0]),
        .wgt_in    (tile_weights[0]),
        .psum_out  (tile_sums[1]),
        .wgt_out   (tile_weights[1])
    );

    gemm_tile u_tile2 (
        .clk       (clk),
        .act_code  (tile_code[47:32]),
        .act_first (tile_first[5:4]),
        .array_en  (array_en),
        .wgt_shift (wgt_shift),
        .scan_en   (scan_en),
        .scan_in   (4'b0000),
        .scan_out  (tile_scan[2]),
        .psum_in   (tile_sums[1]),
        .wgt_in    (tile_weights[1]),
        .psum_out  (tile_sums[2]),
        .wgt_out   (tile_weights[2])
    );

    gemm_tile u_tile3 (
        .clk       (clk),
        .act_code  (tile_code[63:48]),
        .act_first (tile_first[7:6]),
        .array_en  (array_en),
        .wgt_shift (wgt_shift),
        .scan_en   (scan_en),
        .scan_in   (4'b0000),
        .scan_out  (tile_scan[3]),
        .psum_in   (tile_sums[2]),
        .wgt_in    (tile_weights[2]),
        .psum_out  (tile_sums[3]),
        .wgt_out   (tile_weights[3])
    );

    gemm_tile u_tile4 (
        .clk       (clk),
        .act_code  (tile_code[79:64]),
        .act_first (tile_first[9:8]),
        .array_en  (array_en),
        .wgt_shift (wgt_shift),
        .scan_en   (scan_en),
        .scan_in   (4'b0000),
        .scan_out  (tile_scan[4]),
        .psum_in   (tile_sums[3]),
        .wgt_in    (tile_weights[3]),
        .psum_out  (tile_sums[4]),
        .wgt_out   (tile_weights[4])
    );

    gemm_tile u_tile5 (
        .clk       (clk),
        .act_code  (tile_code[95:80]),
        .act_first (tile_first[11:10]),
        .array_en  (array_en),
        .wgt_shift (wgt_shift),
        .scan_en   (scan_en),
        .scan_in   (4'b0000),
        .scan_out  (tile_scan[5]),
        .psum_in   (tile_sums[4]),
        .wgt_in    (tile_weights[4]),
        .psum_out  (tile_sums[5]),
        .wgt_out   (tile_weights[5])
    );

    gemm_tile u_tile6 (
        .clk       (clk),
        .act_code  (tile_code[111:96]),
        .act_first (tile_first[13:12]),
        .array_en  (array_en),
        .wgt_shift (wgt_shift),
        .scan_en   (scan_en),
        .scan_in   (4'b0000),
        .scan_out  (tile_scan[6]),
        .psum_in   (tile_sums[5]),
        .wgt_in    (tile_weights[5]),
        .psum_out  (tile_sums[6]),
        .wgt_out   (tile_weights[6])
    );

    gemm_tile u_tile7 (
        .clk       (clk),
        .act_code  (tile_code[127:112]),
        .act_first (tile_first[15:14]),
        .array_en  (array_en),
        .wgt_shift (wgt_shift),
        .scan_en   (scan_en),
        .scan_in   (4'b0000),
        .scan_out  (tile_scan[7]),
        .psum_in   (tile_sums[6]),
        .wgt_in    (tile_weights[6]),
        .psum_out  (tile_sums[7]),
        .wgt_out   (tile_weights[7])
    );

    // ------------------------------------------------------------------------
    // Drain and accumulator banks
    // ------------------------------------------------------------------------

    wire         result_read_en;
    wire         result_read_bank;
    wire [1:0]   result_beat;
    wire [7:0]   result_row;
    wire [2:0]   bank_a_read_en;
    wire         bank_a_write_en;
    wire [7:0]   bank_a_address;
    wire [383:0] bank_a_data;
    wire [2:0]   bank_b_read_en;
    wire         bank_b_write_en;
    wire [7:0]   bank_b_address;
    wire [383:0] bank_b_data;
    wire [383:0] bank_write_data;

    drain_accumulator u_drain (
        .clk             (clk),
        .rst_n           (compute_rst_n),
        .column_sums     (tile_sums[7]),
        .drain_start     (drain_start),
        .drain_first     (drain_first),
        .drain_bank      (drain_bank),
        .drain_final     (drain_final),
        .pass_len        (pass_len),
        .final_written   (final_written),
        .result_read_en  (result_read_en),
        .result_bank     (result_read_bank),
        .result_beat     (result_beat),
        .result_row      (result_row),
        .bank_a_read_en  (bank_a_read_en),
        .bank_a_write_en (bank_a_write_en),
        .bank_a_address  (bank_a_address),
        .bank_b_read_en  (bank_b_read_en),
        .bank_b_write_en (bank_b_write_en),
        .bank_b_address  (bank_b_address),
        .bank_write_data (bank_write_data),
        .bank_a_data     (bank_a_data),
        .bank_b_data     (bank_b_data)
    );

    sram_256x128 u_acc_a0 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (bank_a_read_en[0]),
        .write_en   (bank_a_write_en),
        .address    (bank_a_address),
        .write_data (bank_write_data[127:0]),
        .read_data  (bank_a_data[127:0])
    );

    sram_256x128 u_acc_a1 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (bank_a_read_en[1]),
        .write_en   (bank_a_write_en),
        .address    (bank_a_address),
        .write_data (bank_write_data[255:128]),
        .read_data  (bank_a_data[255:128])
    );

    sram_256x128 u_acc_a2 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (bank_a_read_en[2]),
        .write_en   (bank_a_write_en),
        .address    (bank_a_address),
        .write_data (bank_write_data[383:256]),
        .read_data  (bank_a_data[383:256])
    );

    sram_256x128 u_acc_b0 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (bank_b_read_en[0]),
        .write_en   (bank_b_write_en),
        .address    (bank_b_address),
        .write_data (bank_write_data[127:0]),
        .read_data  (bank_b_data[127:0])
    );

    sram_256x128 u_acc_b1 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (bank_b_read_en[1]),
        .write_en   (bank_b_write_en),
        .address    (bank_b_address),
        .write_data (bank_write_data[255:128]),
        .read_data  (bank_b_data[255:128])
    );

    sram_256x128 u_acc_b2 (
        .clk        (clk),
        .reset_n    (compute_rst_n),
        .read_en    (bank_b_read_en[2]),
        .write_en   (bank_b_write_en),
        .address    (bank_b_address),
        .write_data (bank_write_data[383:256]),
        .read_data  (bank_b_data[383:256])
    );

    // ------------------------------------------------------------------------
    // Result port
    // ------------------------------------------------------------------------

    result_read_path u_result (
        .clk          (clk),
        .rst_n        (compute_rst_n),
        .result_start (result_start),
        .result_bank  (result_bank),
        .pass_len     (pass_len),
        .result_done  (result_done),
        .read_en      (result_read_en),
        .read_bank    (result_read_bank),
        .read_beat    (result_beat),
        .read_row     (result_row),
        .bank_a_data  (bank_a_data),
        .bank_b_data  (bank_b_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .res_last     (res_last)
    );

endmodule
