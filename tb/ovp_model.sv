// ----------------------------------------------------------------------------
// ovp_model.sv  Reference model of an OVP GEMM job
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
`include "gemm_defs.vh"

package ovp_model;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int COLS       = `GEMM_COLS;
  localparam int K_ROWS     = 32;
  localparam int PAIR_ROWS  = K_ROWS / 2;
  localparam int WORDS      = 2 * COLS;
  localparam int BEATS      = (COLS + 3) / 4;
  localparam int SHIFT_BITS = 8 * COLS;

  typedef struct packed {
    logic signed [3:0] mant;
    logic        [2:0] shift;
  } element_t;

  // ==========================================================================
  // Number format
  // ==========================================================================
  localparam logic [3:0] VICTIM = 4'b1000;

  // half 0 is the low nibble (element 2i), half 1 the high nibble (2i+1)
  function automatic element_t decode(input logic [7:0] code, input int half);
    logic [3:0] own;
    logic [3:0] partner;
    element_t   element;

    own     = (half != 0) ? code[7:4] : code[3:0];
    partner = (half != 0) ? code[3:0] : code[7:4];

    if (own == VICTIM) begin
      element.mant  = 4'sd0;
      element.shift = 3'd0;
    end else if (partner == VICTIM) begin
      element.mant  = own[0] ? 4'sd3 : 4'sd2;
      if (own[3])
        element.mant = -element.mant;
      element.shift = {1'b0, own[2:1]} + 3'd2;
    end else begin
      element.mant  = own;
      element.shift = 3'd0;
    end
    return element;
  endfunction

  function automatic int value(input element_t element);
    return int'(element.mant) <<< element.shift;
  endfunction

  // 15-bit signed in the PE
  function automatic int product(input element_t act, input element_t wgt);
    return (int'(act.mant) * int'(wgt.mant)) <<< (int'(act.shift) + int'(wgt.shift));
  endfunction

  // ==========================================================================
  // Data ordering
  // ==========================================================================
  // Activation element k is nibble k%2 of byte k/2
  function automatic element_t act_element(input logic [127:0] vector, input int k);
    return decode(vector[8*(k/2) +: 8], k % 2);
  endfunction

  // Pair row i travels in shift 15-i, column c at byte c of the shift
  function automatic int weight_bit(input int pair_row, input int column);
    return SHIFT_BITS * (PAIR_ROWS - 1 - pair_row) + 8 * column;
  endfunction

  function automatic logic [7:0] weight_code(input logic [63:0] words[], input int base,
                                             input int pair_row, input int column);
    int bit_index;

    bit_index = weight_bit(pair_row, column);
    return words[base + bit_index / 64][bit_index % 64 +: 8];
  endfunction

  function automatic element_t wgt_element(input logic [63:0] words[], input int base,
                                           input int k, input int column);
    return decode(weight_code(words, base, k / 2, column), k % 2);
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  // 24-bit signed column sum, exact for any operands
  function automatic logic signed [23:0] column_sum(input logic [127:0] vector,
                                                    input element_t weights[K_ROWS]);
    logic signed [23:0] sum;

    sum = '0;
    for (int k = 0; k < K_ROWS; k++)
      sum = sum + 24'(product(act_element(vector, k), weights[k]));
    return sum;
  endfunction

  function automatic logic [31:0] accumulate(input logic [31:0] acc, input logic signed [23:0] sum);
    return acc + {{8{sum[23]}}, sum};
  endfunction

  // ==========================================================================
  // Job
  // ==========================================================================
  class ovp_job;
    int           rows;
    int           passes;
    logic [127:0] act[];
    logic [63:0]  wgt[];

    function new(input int rows, input int passes);
      this.rows   = rows;
      this.passes = passes;
      act = new[rows * passes];
      wgt = new[WORDS * passes];
      foreach (act[i])
        act[i] = '0;
      foreach (wgt[i])
        wgt[i] = '0;
    endfunction

    function logic [127:0] vector(input int pass, input int row);
      return act[pass * rows + row];
    endfunction

    function void set_vector(input int pass, input int row, input logic [127:0] data);
      act[pass * rows + row] = data;
    endfunction

    function void set_weight(input int pass, input int pair_row, input int column,
                             input logic [7:0] code);
      int bit_index;

      bit_index = pass * 64 * WORDS + weight_bit(pair_row, column);
      wgt[bit_index / 64][bit_index % 64 +: 8] = code;
    endfunction

    // C[row][column] after every pass, at index row * COLS + column
    function void results(output logic [31:0] result[]);
      element_t weights[K_ROWS];

      result = new[rows * COLS];
      foreach (result[i])
        result[i] = '0;

      for (int p = 0; p < passes; p++)
        for (int c = 0; c < COLS; c++) begin
          for (int k = 0; k < K_ROWS; k++)
            weights[k] = wgt_element(wgt, p * WORDS, k, c);
          for (int m = 0; m < rows; m++)
            result[m * COLS + c] = accumulate(result[m * COLS + c], column_sum(vector(p, m), weights));
        end
    endfunction

    // Result beats in port order, res_last in bit 128
    function void beats(ref logic [128:0] beat_queue[$]);
      logic [31:0]  result[];
      logic [127:0] data;

      results(result);
      for (int m = 0; m < rows; m++)
        for (int b = 0; b < BEATS; b++) begin
          data = '0;
          for (int i = 0; i < 4; i++)
            if (4 * b + i < COLS)
              data[32*i +: 32] = result[m * COLS + 4 * b + i];
          beat_queue.push_back({(m == rows - 1) && (b == BEATS - 1), data});
        end
    endfunction
  endclass

endpackage
