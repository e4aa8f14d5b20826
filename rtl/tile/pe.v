// ----------------------------------------------------------------------------
// pe.v  Weight-stationary OVP multiply-accumulate cell
// ----------------------------------------------------------------------------
module pe (
    input  wire        pipe_clk,
    input  wire        swap_clk,
    input  wire        shadow_clk,
    input  wire [3:0]  shadow_in,
    input  wire [3:0]  partner_shadow,
    output reg  [3:0]  shadow,
    input  wire [3:0]  act_mantissa,
    input  wire [2:0]  act_shift,
    input  wire [23:0] sum_in,
    output reg  [23:0] sum
);

    reg         [3:0]  weight_mantissa;
    reg         [2:0]  weight_shift;
    reg         [14:0] product;
    wire        [3:0]  weight_mantissa_next;
    wire        [2:0]  weight_shift_next;
    wire signed [7:0]  mantissa_product;
    wire        [3:0]  product_shift;
    wire        [14:0] product_next;

    // shadow weight chain
    always @(posedge shadow_clk)
        shadow <= shadow_in;

    // active weight
    ovp_decode u_weight_decode (
        .nibble   (shadow),
        .partner  (partner_shadow),
        .mantissa (weight_mantissa_next),
        .shift    (weight_shift_next)
    );

    always @(posedge swap_clk) begin
        weight_mantissa <= weight_mantissa_next;
        weight_shift    <= weight_shift_next;
    end

    // product
    assign mantissa_product = $signed(act_mantissa) * $signed(weight_mantissa);
    assign product_shift    = {1'b0, act_shift} + {1'b0, weight_shift};
    assign product_next     = {{7{mantissa_product[7]}}, mantissa_product} << product_shift;

    always @(posedge pipe_clk)
        product <= product_next;

    // column sum
    always @(posedge pipe_clk)
        sum <= sum_in + {{9{product[14]}}, product};

endmodule
