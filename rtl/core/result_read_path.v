// ----------------------------------------------------------------------------
// result_read_path.v  Result bank readout and result port
// ----------------------------------------------------------------------------

`include "gemm_defs.vh"

module result_read_path #(
    parameter COLS = `GEMM_COLS
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         result_start,
    input  wire         result_bank,
    input  wire [7:0]   pass_len,
    output reg          result_done,

    output wire         read_en,
    output reg          read_bank,
    output reg  [1:0]   read_beat,
    output reg  [7:0]   read_row,
    input  wire [383:0] bank_a_data,
    input  wire [383:0] bank_b_data,

    output reg          res_valid,
    input  wire         res_ready,
    output reg  [127:0] res_data,
    output reg          res_last
);

    localparam [31:0] BEATS     = (COLS + 3) / 4;
    localparam [1:0]  LAST_BEAT = BEATS[1:0] - 2'd1;

    // ------------------------------------------------------------------------
    // Read request
    // ------------------------------------------------------------------------

    // A read is issued while fewer than three beats are outstanding, which the
    // output register and the two skid entries can always hold. A read thus
    // depends on registered state only.
    reg        active;
    reg        last_row;
    reg [1:0]  outstanding;

    wire       last_beat = (read_beat == LAST_BEAT);
    wire       take      = res_valid & res_ready;

    assign read_en = active & (outstanding != 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            active    <= 1'b0;
            read_bank <= 1'b0;
            read_beat <= 2'd0;
            read_row  <= 8'd0;
            last_row  <= 1'b0;
        end
        else if (result_start) begin
            active    <= 1'b1;
            read_bank <= result_bank;
            read_beat <= 2'd0;
            read_row  <= 8'd0;
            last_row  <= (pass_len == 8'd0);
        end
        else if (read_en && last_beat) begin
            active    <= ~last_row;
            read_beat <= 2'd0;
            read_row  <= read_row + 8'd1;
            last_row  <= (read_row + 8'd1 == pass_len);
        end
        else if (read_en) begin
            read_beat <= read_beat + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 2'd0;
        end
        else begin
            outstanding <= outstanding + {1'b0, read_en} - {1'b0, take};
        end
    end

    // ------------------------------------------------------------------------
    // Beat select
    // ------------------------------------------------------------------------

    reg         fetch_valid;
    reg         fetch_last;
    reg [5:0]   fetch_select;
    reg [127:0] landing;

    wire [2:0]  beat_hot = 3'b001 << read_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            fetch_last   <= 1'b0;
            fetch_select <= 6'd0;
        end
        else begin
            fetch_valid  <= read_en;
            fetch_last   <= last_row & last_beat;
            fetch_select <= {{3{read_bank}} & beat_hot, {3{~read_bank}} & beat_hot};
        end
    end

    integer beat;

    always @* begin
        landing = 128'd0;
        for (beat = 0; beat < 3; beat = beat + 1) begin
            landing = landing
                    | (bank_a_data[128*beat+:128] & {128{fetch_select[beat]}})
                    | (bank_b_data[128*beat+:128] & {128{fetch_select[beat+3]}});
        end
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    reg [127:0] skid_data [0:1];
    reg [1:0]   skid_last;
    reg [1:0]   skid_count;
    reg         write_slot;
    reg         read_slot;

    wire        skid_empty = (skid_count == 2'd0);
    wire        load       = res_ready | ~res_valid;
    wire        push       = fetch_valid & ~(load & skid_empty);
    wire        pop        = load & ~skid_empty;

    // A landing beat is written into the free slot even when it goes straight
    // on to the output register. Only the slot pointers depend on the port.
    always @(posedge clk) begin
        if (fetch_valid) begin
            skid_data[write_slot] <= landing;
            skid_last[write_slot] <= fetch_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
        end
        else begin
            skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
            write_slot <= write_slot ^ push;
            read_slot  <= read_slot ^ pop;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // res_ready is the load enable, so a beat is neither lost nor repeated
    always @(posedge clk) begin
        if (load) begin
            res_data <= skid_empty ? landing : skid_data[read_slot];
            res_last <= skid_empty ? fetch_last : skid_last[read_slot];
        end
    end

    // Port flop, cleared at once by reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end
        else if (load) begin
            res_valid <= ~skid_empty | fetch_valid;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            result_done <= 1'b0;
        end
        else begin
            result_done <= take & res_last;
        end
    end

endmodule
