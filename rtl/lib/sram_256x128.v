// ----------------------------------------------------------------------------
// sram_256x128.v  Wrapper of the 256 x 128 single-port SRAM
// ----------------------------------------------------------------------------

module sram_256x128 (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         read_en,
    input  wire         write_en,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire chip_enable;

    // Enable held low in reset
    // The enables, address and write flag come from registers that are only
    // known once reset has acted, and an unknown control corrupts the array.
    assign chip_enable = reset_n & (read_en | write_en);

    fakeram_256x128 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_en),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

    // One port per macro
    always @(posedge clk) begin
        if (reset_n)
            assert (!((read_en === 1'b1) && (write_en === 1'b1)));
    end

endmodule
