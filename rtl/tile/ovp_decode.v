// ----------------------------------------------------------------------------
// ovp_decode.v  OVP nibble to signed mantissa and shift
// ----------------------------------------------------------------------------
module ovp_decode (
    input  wire [3:0] nibble,
    input  wire [3:0] partner,
    output reg  [3:0] mantissa,
    output reg  [2:0] shift
);

    wire       nibble_victim;
    wire       partner_victim;
    wire [3:0] outlier_magnitude;
    wire [3:0] outlier_mantissa;
    wire [2:0] outlier_shift;

    assign nibble_victim     = (nibble == 4'b1000);
    assign partner_victim    = (partner == 4'b1000);

    // outlier fields: sign, exponent, mantissa bit
    assign outlier_magnitude = {3'b001, nibble[0]};
    assign outlier_mantissa  = nibble[3] ? (4'd0 - outlier_magnitude) : outlier_magnitude;
    assign outlier_shift     = {1'b0, nibble[2:1]} + 3'd2;

    always @* begin
        if (nibble_victim) begin
            mantissa = 4'd0;
            shift    = 3'd0;
        end else if (partner_victim) begin
            mantissa = outlier_mantissa;
            shift    = outlier_shift;
        end else begin
            mantissa = nibble;
            shift    = 3'd0;
        end
    end

endmodule
