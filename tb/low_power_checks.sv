// ----------------------------------------------------------------------------
// low_power_checks.sv  Checks of the power-recovery clock gates
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Gated clocks and registers are read this long after the clock edge that
// they follow, inside the high phase, so that no check races that edge.
`define LOW_POWER_SETTLE 0.1

// ============================================================================
// SRAM macro clock
// ============================================================================
module macro_clock_check (
  input wire clk,
  input wire test_enable,
  input wire chip_enable,
  input wire macro_clk
);

  logic enabled;
  logic testing;
  bit   armed;
  int   edges = 0;

  always @(posedge macro_clk)
    edges++;

  // Each window runs from one clk edge to the next, so a macro clock edge
  // between clk edges is counted against the next access.
  always @(posedge clk) begin
    enabled = chip_enable;
    testing = test_enable;
    #(`LOW_POWER_SETTLE);
    if (armed && testing === 1'b0 && enabled === 1'b0 && edges != 0)
      gemm_core_tb.fail($sformatf("%m: macro clock rose in a cycle with chip_enable low"));
    if (armed && testing === 1'b0 && enabled === 1'b1 && edges != 1)
      gemm_core_tb.fail($sformatf("%m: access cycle gave %0d macro clock edges", edges));
    edges = 0;
    armed = 1'b1;
  end

endmodule

// ============================================================================
// Tile north register
// ============================================================================
module north_register_check #(
  parameter int COLS = 12
) (
  input wire               pipe_clk,
  input wire [24*COLS-1:0] psum_in,
  input wire [24*COLS-1:0] north_sum
);

  logic [24*COLS-1:0] north_before;

  // north register, first of the five sum stages
  always @(posedge pipe_clk) begin
    north_before = psum_in;
    #(`LOW_POWER_SETTLE);
    if (north_sum !== north_before)
      gemm_core_tb.fail($sformatf("%m: north_sum did not take psum_in at a pipeline edge"));
  end

endmodule

// ============================================================================
// Register load enable
// ============================================================================
module load_enable_check #(
  parameter int WIDTH = 1
) (
  input wire             clk,
  input wire             test_enable,
  input wire             enable,
  input wire [WIDTH-1:0] load_value,
  input wire [WIDTH-1:0] q
);

  logic             loads;
  logic             testing;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] expected;

  always @(posedge clk) begin
    loads    = enable;
    testing  = test_enable;
    previous = q;
    expected = load_value;
    #(`LOW_POWER_SETTLE);
    if (testing === 1'b0 && loads === 1'b0 && q !== previous)
      gemm_core_tb.fail($sformatf("%m: register changed with its load enable low"));
    if (testing === 1'b0 && loads === 1'b1 && q !== expected)
      gemm_core_tb.fail($sformatf("%m: register did not load with its load enable set"));
  end

endmodule

// ============================================================================
// Binding
// ============================================================================
bind sram_256x128 macro_clock_check u_macro_clock_check (
  .clk         (clk),
  .test_enable (test_enable),
  .chip_enable (chip_enable),
  .macro_clk   (macro_clk)
);

bind sram_256x64 macro_clock_check u_macro_clock_check (
  .clk         (clk),
  .test_enable (test_enable),
  .chip_enable (chip_enable),
  .macro_clk   (macro_clk)
);

bind gemm_tile north_register_check #(.COLS(COLS)) u_north_register_check (
  .pipe_clk  (pipe_clk),
  .psum_in   (psum_in),
  .north_sum (north_sum)
);

// result path
bind result_read_path load_enable_check #(.WIDTH(128)) u_skid_data0_check (
  .clk         (clk),
  .test_enable (scan_en),
  .enable      (fetch_valid & ~write_slot),
  .load_value  (landing),
  .q           (skid_data0)
);

bind result_read_path load_enable_check #(.WIDTH(1)) u_skid_last0_check (
  .clk         (clk),
  .test_enable (scan_en),
  .enable      (fetch_valid & ~write_slot),
  .load_value  (fetch_last),
  .q           (skid_last0)
);

bind result_read_path load_enable_check #(.WIDTH(128)) u_skid_data1_check (
  .clk         (clk),
  .test_enable (scan_en),
  .enable      (fetch_valid & write_slot),
  .load_value  (landing),
  .q           (skid_data1)
);

bind result_read_path load_enable_check #(.WIDTH(1)) u_skid_last1_check (
  .clk         (clk),
  .test_enable (scan_en),
  .enable      (fetch_valid & write_slot),
  .load_value  (fetch_last),
  .q           (skid_last1)
);

bind result_read_path load_enable_check #(.WIDTH(128)) u_res_data_check (
  .clk         (clk),
  .test_enable (scan_en),
  .enable      (load),
  .load_value  (skid_empty ? landing : (read_slot ? skid_data1 : skid_data0)),
  .q           (res_data)
);

bind result_read_path load_enable_check #(.WIDTH(1)) u_res_last_check (
  .clk         (clk),
  .test_enable (scan_en),
  .enable      (load),
  .load_value  (skid_empty ? fetch_last : (read_slot ? skid_last1 : skid_last0)),
  .q           (res_last)
);

// weight loader
bind weight_loader load_enable_check #(.WIDTH(64)) u_word_check (
  .clk         (clk),
  .test_enable (scan_en),
  .enable      (fetch_valid),
  .load_value  (fetch_buffer ? buffer1_data : buffer0_data),
  .q           (word_q)
);

bind weight_loader load_enable_check #(.WIDTH(HELD_WIDTH)) u_held_check (
  .clk         (clk),
  .test_enable (scan_en),
  .enable      (word_valid),
  .load_value  (emit ? joined[SHIFT_WIDTH+HELD_WIDTH-1:SHIFT_WIDTH] : joined[HELD_WIDTH-1:0]),
  .q           (held)
);

bind weight_loader load_enable_check #(.WIDTH(SHIFT_WIDTH)) u_shift_check (
  .clk         (clk),
  .test_enable (scan_en),
  .enable      (word_valid & emit),
  .load_value  (joined[SHIFT_WIDTH-1:0]),
  .q           (shift_data)
);
