// ----------------------------------------------------------------------------
// skew_feeder.v  Activation read register and per-tile code skew
// ----------------------------------------------------------------------------

module skew_feeder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         read_en,
    input  wire         read_buffer,
    input  wire         read_first,
    input  wire [127:0] buffer0_data,
    input  wire [127:0] buffer1_data,
    output wire [127:0] tile_code,
    output wire [15:0]  tile_first
);

    localparam CODES      = 16;
    localparam TILE_DELAY = 5;
    localparam PAIR_DELAY = 2;
    localparam FLUSH      = 6'd37;

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    reg         fetch_valid;
    reg         fetch_buffer;
    reg         fetch_first;
    reg         code_valid;
    reg         first_q;
    reg [127:0] code_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            fetch_buffer <= 1'b0;
            fetch_first  <= 1'b0;
            code_valid   <= 1'b0;
            first_q      <= 1'b0;
        end
        else begin
            fetch_valid  <= read_en;
            fetch_buffer <= read_buffer;
            fetch_first  <= read_first;
            code_valid   <= fetch_valid;
            first_q      <= fetch_valid & fetch_first;
        end
    end

    // Codes hold between vectors so that idle tiles see no toggling
    always @(posedge clk) begin
        if (fetch_valid) begin
            code_q <= fetch_buffer ? buffer1_data : buffer0_data;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The lines keep running until the last code has left the longest one and
    // a cleared first flag has followed it, so a stopped line never holds a
    // first flag at its output. Reset loads the same count to flush the lines.
    reg  [5:0] flight;
    wire       gate_enable;
    wire       line_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            flight <= FLUSH;
        end
        else if (code_valid) begin
            flight <= FLUSH;
        end
        else if (flight != 6'd0) begin
            flight <= flight - 6'd1;
        end
    end

    assign gate_enable = code_valid | (flight != 6'd0);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    // ------------------------------------------------------------------------
    // Delay lines
    // ------------------------------------------------------------------------

    // Code k is pair (k % 2) of tile (k / 2)
    genvar code;

    generate
        for (code = 0; code < CODES; code = code + 1) begin : g_code
            localparam DEPTH = TILE_DELAY * (code / 2) + PAIR_DELAY * (code % 2);

            if (DEPTH == 0) begin : g_direct
                assign tile_first[code]           = first_q;
                assign tile_code[8*code+7:8*code] = code_q[8*code+7:8*code];
            end
            else begin : g_delayed
                delay_line #(
                    .WIDTH (9),
                    .DEPTH (DEPTH)
                ) u_line (
                    .clk      (line_clk),
                    .data_in  ({first_q, code_q[8*code+7:8*code]}),
                    .data_out ({tile_first[code], tile_code[8*code+7:8*code]})
                );
            end
        end
    endgenerate

endmodule
