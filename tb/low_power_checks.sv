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
// Pair decoder zero flags
// ============================================================================
module pair_zero_check (
  input wire       clk,
  input wire [7:0] code,
  input wire       even_zero,
  input wire [3:0] even_mantissa,
  input wire [2:0] even_shift,
  input wire       odd_zero_early,
  input wire [3:0] odd_mantissa_early,
  input wire [2:0] odd_shift_early,
  input wire       odd_zero,
  input wire [3:0] odd_mantissa,
  input wire [2:0] odd_shift
);

  // Codes taken at the last two clock edges, newest first
  logic [7:0]           taken [0:1];
  int                   seen = 0;
  logic [7:0]           arriving;
  logic [6:0]           even_before;
  logic [6:0]           early_before;
  logic [6:0]           odd_before;
  ovp_model::element_t  element;
  string                verdict;

  // flag and hold of one element register
  function automatic string judge(input string name, input logic zero, input logic [6:0] now,
                                  input logic [6:0] previous, input ovp_model::element_t expected);
    if (zero !== (expected.mant == 4'sd0))
      return $sformatf("%s zero flag %b for element %0d<<%0d", name, zero, expected.mant, expected.shift);
    if (zero === 1'b1 && now !== previous)
      return $sformatf("%s register changed while its zero flag was set", name);
    if (zero === 1'b0 && now !== expected)
      return $sformatf("%s register holds %h, element %h expected", name, now, expected);
    return "";
  endfunction

  always @(posedge clk) begin
    arriving     = code;
    even_before  = {even_mantissa, even_shift};
    early_before = {odd_mantissa_early, odd_shift_early};
    odd_before   = {odd_mantissa, odd_shift};
    #(`LOW_POWER_SETTLE);

    // even element and odd early stage, one edge behind the code register
    if (seen >= 1 && !$isunknown(taken[0])) begin
      element = ovp_model::decode(taken[0], 0);
      verdict = judge("even", even_zero, {even_mantissa, even_shift}, even_before, element);
      if (verdict != "")
        gemm_core_tb.fail($sformatf("%m: %s", verdict));
      element = ovp_model::decode(taken[0], 1);
      verdict = judge("odd early", odd_zero_early, {odd_mantissa_early, odd_shift_early}, early_before, element);
      if (verdict != "")
        gemm_core_tb.fail($sformatf("%m: %s", verdict));
    end

    // odd element, one edge later
    if (seen >= 2 && !$isunknown(taken[1])) begin
      element = ovp_model::decode(taken[1], 1);
      verdict = judge("odd", odd_zero, {odd_mantissa, odd_shift}, odd_before, element);
      if (verdict != "")
        gemm_core_tb.fail($sformatf("%m: %s", verdict));
    end

    taken[1] = taken[0];
    taken[0] = arriving;
    if (seen < 2)
      seen++;
  end

endmodule

// ============================================================================
// Tile product gates and north register
// ============================================================================
module product_gate_check #(
  parameter int COLS = 12
) (
  input wire               pipe_clk,
  input wire               scan_en,
  input wire [3:0]         row_zero,
  input wire [3:0]         product_zero,
  input wire [3:0]         product_clk,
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

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic zero;
    logic testing;
    bit   armed;
    int   edges = 0;

    always @(posedge product_clk[row])
      edges++;

    always @(posedge pipe_clk) begin
      zero    = row_zero[row];
      testing = scan_en;
      #(`LOW_POWER_SETTLE);
      if (product_zero[row] !== zero)
        gemm_core_tb.fail($sformatf("%m: product_zero %b, row_zero before the edge %b", product_zero[row], zero));
      if (armed && testing === 1'b0 && zero === 1'b1 && edges != 0)
        gemm_core_tb.fail($sformatf("%m: product clock rose for a zero element"));
      if (armed && testing === 1'b0 && zero === 1'b0 && edges != 1)
        gemm_core_tb.fail($sformatf("%m: nonzero element gave %0d product clock edges", edges));
      edges = 0;
      armed = 1'b1;
    end
  end

endmodule

// ============================================================================
// PE product hold and masked sum
// ============================================================================
module pe_zero_check (
  input wire        pipe_clk,
  input wire        product_zero,
  input wire [14:0] product,
  input wire [3:0]  act_mantissa,
  input wire [2:0]  act_shift,
  input wire [3:0]  weight_mantissa,
  input wire [2:0]  weight_shift,
  input wire [23:0] sum_in,
  input wire [23:0] sum
);

  logic [14:0] product_before;
  logic [14:0] product_next;
  logic        operands_known;
  logic [23:0] sum_next;

  always @(posedge pipe_clk) begin
    product_before = product;
    operands_known = !$isunknown({act_mantissa, act_shift, weight_mantissa, weight_shift});
    product_next   = 15'(ovp_model::product(ovp_model::element_t'({act_mantissa, act_shift}),
                                            ovp_model::element_t'({weight_mantissa, weight_shift})));
    if (product_zero === 1'b1)
      sum_next = sum_in;
    else if (product_zero === 1'b0)
      sum_next = sum_in + {{9{product[14]}}, product};
    else
      sum_next = 'x;
    #(`LOW_POWER_SETTLE);

    if (product_zero === 1'b1 && product !== product_before)
      gemm_core_tb.fail($sformatf("%m: product register changed after a zero flag"));
    if (product_zero === 1'b0 && operands_known && product !== product_next)
      gemm_core_tb.fail($sformatf("%m: product %h, %h expected with no zero flag", product, product_next));
    if (!$isunknown(sum_next) && sum !== sum_next)
      gemm_core_tb.fail($sformatf("%m: sum %h, sum_in plus the masked product gives %h", sum, sum_next));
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

bind pair_decoder pair_zero_check u_pair_zero_check (
  .clk                (clk),
  .code               (code),
  .even_zero          (even_zero),
  .even_mantissa      (even_mantissa),
  .even_shift         (even_shift),
  .odd_zero_early     (odd_zero_early),
  .odd_mantissa_early (odd_mantissa_early),
  .odd_shift_early    (odd_shift_early),
  .odd_zero           (odd_zero),
  .odd_mantissa       (odd_mantissa),
  .odd_shift          (odd_shift)
);

bind gemm_tile product_gate_check #(.COLS(COLS)) u_product_gate_check (
  .pipe_clk     (pipe_clk),
  .scan_en      (scan_en),
  .row_zero     (row_zero),
  .product_zero (product_zero),
  .product_clk  (product_clk),
  .psum_in      (psum_in),
  .north_sum    (north_sum)
);

bind pe pe_zero_check u_pe_zero_check (
  .pipe_clk        (pipe_clk),
  .product_zero    (product_zero),
  .product         (product),
  .act_mantissa    (act_mantissa),
  .act_shift       (act_shift),
  .weight_mantissa (weight_mantissa),
  .weight_shift    (weight_shift),
  .sum_in          (sum_in),
  .sum             (sum)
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
