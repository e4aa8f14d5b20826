// ----------------------------------------------------------------------------
// drain_accumulator.v  Column sum drain and accumulator banks
// ----------------------------------------------------------------------------

`include "gemm_defs.vh"

module drain_accumulator #(
    parameter COLS = `GEMM_COLS
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [24*COLS-1:0] column_sums,

    input  wire               drain_start,
    input  wire               drain_first,
    input  wire               drain_bank,
    input  wire               drain_final,
    input  wire [7:0]         pass_len,
    output reg                final_written,

    input  wire               result_read_en,
    input  wire               result_bank,
    input  wire [1:0]         result_beat,
    input  wire [7:0]         result_row,

    output wire [2:0]         bank_a_read_en,
    output wire               bank_a_write_en,
    output wire [7:0]         bank_a_address,
    output wire [2:0]         bank_b_read_en,
    output wire               bank_b_write_en,
    output wire [7:0]         bank_b_address,
    output wire [383:0]       bank_write_data,
    input  wire [383:0]       bank_a_data,
    input  wire [383:0]       bank_b_data
);

    // ------------------------------------------------------------------------
    // Accumulator read
    // ------------------------------------------------------------------------

    // Pass p reads bank (p + 1) % 2 two cycles ahead of its column sums and
    // writes bank p % 2. The first pass reads nothing and adds zero.
    reg       read_valid;
    reg [7:0] read_row;
    reg       read_last;
    reg       read_zero;
    reg       read_target;
    reg       read_final;

    wire [7:0] next_row = read_row + 8'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            read_row    <= 8'd0;
            read_last   <= 1'b0;
            read_zero   <= 1'b0;
            read_target <= 1'b0;
            read_final  <= 1'b0;
        end
        else if (drain_start) begin
            read_valid  <= 1'b1;
            read_row    <= 8'd0;
            read_last   <= (pass_len == 8'd0);
            read_zero   <= drain_first;
            read_target <= drain_bank;
            read_final  <= drain_final;
        end
        else if (read_valid && read_last) begin
            read_valid <= 1'b0;
        end
        else if (read_valid) begin
            read_row  <= next_row;
            read_last <= (next_row == pass_len);
        end
    end

    wire read_a = read_valid & ~read_zero &  read_target;
    wire read_b = read_valid & ~read_zero & ~read_target;

    // ------------------------------------------------------------------------
    // Read and input registers
    // ------------------------------------------------------------------------

    reg               fetch_valid;
    reg               fetch_from_a;
    reg               fetch_from_b;
    reg [7:0]         fetch_row;
    reg               fetch_last;
    reg               fetch_target;
    reg               fetch_final;

    reg               add_valid;
    reg [7:0]         add_row;
    reg               add_last;
    reg               add_target;
    reg               add_final;

    reg [383:0]       acc_q;
    reg [24*COLS-1:0] sum_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            fetch_from_a <= 1'b0;
            fetch_from_b <= 1'b0;
            add_valid    <= 1'b0;
        end
        else begin
            fetch_valid  <= read_valid;
            fetch_from_a <= read_a;
            fetch_from_b <= read_b;
            add_valid    <= fetch_valid;
        end
    end

    always @(posedge clk) begin
        fetch_row    <= read_row;
        fetch_last   <= read_last;
        fetch_target <= read_target;
        fetch_final  <= read_final;
        add_row      <= fetch_row;
        add_last     <= fetch_last;
        add_target   <= fetch_target;
        add_final    <= fetch_final;
    end

    // Bank select in front of the read register. Both selects are low in the
    // first pass, which adds zero, so the adders see registers only.
    always @(posedge clk) begin
        acc_q <= (bank_a_data & {384{fetch_from_a}}) | (bank_b_data & {384{fetch_from_b}});
        sum_q <= column_sums;
    end

    // ------------------------------------------------------------------------
    // Adders
    // ------------------------------------------------------------------------

    // The upper byte of each sum only moves by the carry out of the lower 24
    // bits less the sign, so it is picked from three values prepared beside
    // the 24-bit add, which keeps the add within the cycle.
    reg [383:0] total;
    reg [24:0]  lower;
    reg [7:0]   upper;
    reg         sign;

    integer column;

    always @* begin
        total = 384'd0;
        for (column = 0; column < COLS; column = column + 1) begin
            lower = {1'b0, acc_q[32*column+:24]} + {1'b0, sum_q[24*column+:24]};
            upper = acc_q[32*column+24+:8];
            sign  = sum_q[24*column+23];
            if (lower[24] && !sign) begin
                upper = upper + 8'd1;
            end
            else if (!lower[24] && sign) begin
                upper = upper - 8'd1;
            end
            total[32*column+:32] = {upper, lower[23:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    reg         write_valid;
    reg [7:0]   write_row;
    reg         write_bank;
    reg         write_end;
    reg [383:0] write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid   <= 1'b0;
            write_end     <= 1'b0;
            final_written <= 1'b0;
        end
        else begin
            write_valid   <= add_valid;
            write_end     <= add_valid & add_last & add_final;
            final_written <= write_valid & write_end;
        end
    end

    always @(posedge clk) begin
        write_row  <= add_row;
        write_bank <= add_target;
        write_data <= total;
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    wire       result_a = result_read_en & ~result_bank;
    wire       result_b = result_read_en &  result_bank;
    wire [2:0] beat_hot = 3'b001 << result_beat;

    assign bank_a_write_en = write_valid & ~write_bank;
    assign bank_b_write_en = write_valid &  write_bank;
    assign bank_a_read_en  = {3{read_a}} | ({3{result_a}} & beat_hot);
    assign bank_b_read_en  = {3{read_b}} | ({3{result_b}} & beat_hot);
    assign bank_a_address  = bank_a_write_en ? write_row : (read_a ? read_row : result_row);
    assign bank_b_address  = bank_b_write_en ? write_row : (read_b ? read_row : result_row);
    assign bank_write_data = write_data;

endmodule
