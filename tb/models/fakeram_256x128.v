// ----------------------------------------------------------------------------
// fakeram_256x128.v  Behavioural model of the 256 x 128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    localparam WIDTH = 128;
    localparam DEPTH = 256;

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    integer index;

    // Array starts unknown
    initial begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            memory[index] = {WIDTH{1'bx}};
        end
    end

    // An unknown enable, or an unknown write enable or address with the macro
    // enabled, may have touched any word, so the whole array becomes unknown.
    always @(posedge clk) begin
        if ((ce_in === 1'bx) || ((ce_in === 1'b1) && ((^we_in === 1'bx) || (^addr_in === 1'bx)))) begin
            for (index = 0; index < DEPTH; index = index + 1) begin
                memory[index] <= {WIDTH{1'bx}};
            end
            rd_out <= {WIDTH{1'bx}};
        end
        else if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            rd_out <= {WIDTH{1'bx}};
        end
        else if (ce_in) begin
            rd_out <= memory[addr_in];
        end
        else begin
            rd_out <= {WIDTH{1'bx}};
        end
    end

endmodule
