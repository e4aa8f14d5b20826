// ----------------------------------------------------------------------------
// pair_decoder.v  Activation pair decoder for two PE rows
// ----------------------------------------------------------------------------
module pair_decoder (
    input  wire       clk,
    input  wire [7:0] code,
    input  wire       first,
    output reg  [3:0] even_mantissa,
    output reg  [2:0] even_shift,
    output reg        even_swap,
    output reg  [3:0] odd_mantissa,
    output reg  [2:0] odd_shift,
    output reg        odd_swap
);

    reg  [7:0] code_held;
    reg  [3:0] odd_mantissa_early;
    reg  [2:0] odd_shift_early;
    wire [3:0] even_mantissa_next;
    wire [2:0] even_shift_next;
    wire [3:0] odd_mantissa_next;
    wire [2:0] odd_shift_next;

    // input register
    always @(posedge clk) begin
        code_held <= code;
        even_swap <= first;
    end

    // element decode
    ovp_decode u_even_decode (
        .nibble   (code_held[3:0]),
        .partner  (code_held[7:4]),
        .mantissa (even_mantissa_next),
        .shift    (even_shift_next)
    );

    ovp_decode u_odd_decode (
        .nibble   (code_held[7:4]),
        .partner  (code_held[3:0]),
        .mantissa (odd_mantissa_next),
        .shift    (odd_shift_next)
    );

    // even row element
    always @(posedge clk) begin
        even_mantissa <= even_mantissa_next;
        even_shift    <= even_shift_next;
    end

    // odd row element, one cycle later
    always @(posedge clk) begin
        odd_mantissa_early <= odd_mantissa_next;
        odd_shift_early    <= odd_shift_next;
        odd_mantissa       <= odd_mantissa_early;
        odd_shift          <= odd_shift_early;
        odd_swap           <= even_swap;
    end

endmodule
