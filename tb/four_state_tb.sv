// ----------------------------------------------------------------------------
// four_state_tb.sv  Control outputs known after both resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD  = 0.941;
  localparam realtime HCLK_PERIOD = 2.0;
  localparam realtime RESET_MIN   = 32.0;

  logic         clk       = 1'b0;
  logic         hclk      = 1'b0;
  logic         rst_n     = 1'b1;
  logic         hresetn   = 1'b1;
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [127:0] act_data  = '0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [63:0]  wgt_data  = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [127:0] res_data;
  logic         res_last;
  logic         hsel      = 1'b0;
  logic [7:0]   haddr     = '0;
  logic [1:0]   htrans    = 2'b00;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = 3'b010;
  logic [31:0]  hwdata    = '0;
  logic         hready    = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [8:0]   scan_in   = '0;
  logic [8:0]   scan_out;
  string        x_input;
  int           unknown_count;

  gemm_core dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .act_valid (act_valid),
    .act_ready (act_ready),
    .act_data  (act_data),
    .wgt_valid (wgt_valid),
    .wgt_ready (wgt_ready),
    .wgt_data  (wgt_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  initial begin
    #0.1;
    forever begin
      clk = 1'b1;
      #(0.470);
      clk = 1'b0;
      #(CLK_PERIOD - 0.470);
    end
  end

  task automatic check_controls(input string when);
    logic [16:0] controls;

    controls = {act_ready, wgt_ready, res_valid, res_last, hreadyout, hresp, irq, scan_out};
    if ($isunknown(controls)) begin
      unknown_count++;
      $display("ERROR %0.3f ns %s: act_ready %b wgt_ready %b res_valid %b res_last %b hreadyout %b hresp %b irq %b scan_out %b",
               $realtime, when, act_ready, wgt_ready, res_valid, res_last, hreadyout, hresp, irq,
               scan_out);
    end
  endtask

  // With +x_input=hresetn that reset is unknown instead of low, which this
  // check must report
  initial begin
    if (!$value$plusargs("x_input=%s", x_input))
      x_input = "none";

    #0.3;
    rst_n   = 1'b0;
    hresetn = (x_input == "hresetn") ? 1'bx : 1'b0;
    #(RESET_MIN);
    rst_n   = 1'b1;
    hresetn = 1'b1;

    repeat (10)
      @(posedge hclk);
    check_controls("after both resets");

    repeat (40) begin
      @(negedge clk);
      check_controls("idle after reset");
    end

    if (unknown_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL unknown control outputs at %0d checks", unknown_count);
    $finish;
  end

endmodule
