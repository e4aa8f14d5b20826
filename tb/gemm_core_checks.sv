// ----------------------------------------------------------------------------
// gemm_core_checks.sv  Clock gate, SRAM enable and weight checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Gated clocks and weights are sampled this long after a clk edge, inside
// the phase, so that no check races the edge it judges.
`define CHECK_SETTLE 0.1

// ============================================================================
// Tile pipeline gate
// ============================================================================
module pipe_gate_check (
  input wire clk,
  input wire array_en,
  input wire pipe_clk
);

  logic enabled;

  always @(posedge clk) begin
    enabled = array_en;
    #(`CHECK_SETTLE);
    if (enabled === 1'b0 && pipe_clk !== 1'b0)
      gemm_core_tb.fail($sformatf("%m: pipeline clock ran at an edge with array_en low"));
  end

endmodule

// ============================================================================
// Feeder gate
// ============================================================================
module feeder_gate_check #(
  parameter int FLUSH = 37
) (
  input wire clk,
  input wire rst_n,
  input wire read_en,
  input wire line_clk
);

  // fetched and entered follow the feeder's fetch and read registers, and
  // quiet counts the cycles since the last code in the read register or
  // the last cycle of reset.
  logic fetched;
  logic entered;
  int   quiet;
  bit   must_close;

  always @(posedge clk) begin
    must_close = (rst_n === 1'b1) && (entered === 1'b0) && (quiet >= FLUSH);

    if (rst_n !== 1'b1 || entered === 1'b1)
      quiet = 0;
    else if (quiet < FLUSH)
      quiet = quiet + 1;
    entered = rst_n & fetched;
    fetched = rst_n & read_en;

    #(`CHECK_SETTLE);
    if (must_close && line_clk !== 1'b0)
      gemm_core_tb.fail($sformatf("%m: delay lines clocked with no code in flight"));
  end

endmodule

// ============================================================================
// SRAM chip enable
// ============================================================================
module sram_enable_check (
  input wire clk,
  input wire reset_n,
  input wire read_en,
  input wire write_en,
  input wire chip_enable
);

  always @(posedge clk) begin
    if (!(reset_n === 1'b1 && (read_en === 1'b1 || write_en === 1'b1)) && chip_enable !== 1'b0)
      gemm_core_tb.fail($sformatf("%m: chip enable high in a cycle with no access"));
  end

endmodule

// ============================================================================
// Active weight edge
// ============================================================================
module weight_edge_check (
  input wire       pipe_clk,
  input wire [3:0] weight_mantissa,
  input wire [2:0] weight_shift
);

  logic [6:0] high_phase;

  // High phase against the low phase after it
  always @(posedge pipe_clk) begin
    #(`CHECK_SETTLE);
    high_phase = {weight_mantissa, weight_shift};
  end

  always @(negedge pipe_clk) begin
    #(`CHECK_SETTLE);
    if ({weight_mantissa, weight_shift} !== high_phase)
      gemm_core_tb.fail($sformatf("%m: active weight changed at a falling edge"));
  end

endmodule

// ============================================================================
// Binding
// ============================================================================
bind gemm_tile pipe_gate_check u_pipe_gate_check (
  .clk      (clk),
  .array_en (array_en),
  .pipe_clk (pipe_clk)
);

bind skew_feeder feeder_gate_check u_feeder_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .read_en  (read_en),
  .line_clk (line_clk)
);

bind sram_256x128 sram_enable_check u_sram_enable_check (
  .clk         (clk),
  .reset_n     (reset_n),
  .read_en     (read_en),
  .write_en    (write_en),
  .chip_enable (chip_enable)
);

bind sram_256x64 sram_enable_check u_sram_enable_check (
  .clk         (clk),
  .reset_n     (reset_n),
  .read_en     (read_en),
  .write_en    (write_en),
  .chip_enable (chip_enable)
);

bind pe weight_edge_check u_weight_edge_check (
  .pipe_clk        (pipe_clk),
  .weight_mantissa (weight_mantissa),
  .weight_shift    (weight_shift)
);
