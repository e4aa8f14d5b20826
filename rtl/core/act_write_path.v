// ----------------------------------------------------------------------------
// act_write_path.v  Activation port and ping-pong buffer fill
// ----------------------------------------------------------------------------

module act_write_path (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         act_valid,
    output reg          act_ready,
    input  wire [127:0] act_data,

    input  wire         job_begin,
    input  wire [7:0]   pass_len,
    input  wire [15:0]  pass_count,

    input  wire         read_en,
    input  wire         read_buffer,
    input  wire [7:0]   read_row,
    input  wire         read_last,
    output wire [1:0]   buffer_ready,

    output wire         buffer0_read_en,
    output wire         buffer0_write_en,
    output wire [7:0]   buffer0_address,
    output wire         buffer1_read_en,
    output wire         buffer1_write_en,
    output wire [7:0]   buffer1_address,
    output wire [127:0] buffer_write_data
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg         in_valid;
    reg [127:0] in_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end
        else begin
            in_valid <= act_valid & act_ready;
        end
    end

    always @(posedge clk) begin
        in_data <= act_data;
    end

    // ------------------------------------------------------------------------
    // Buffer fill
    // ------------------------------------------------------------------------

    reg [7:0] fill_row;
    reg       fill_buffer;
    reg       fill_last;
    reg [1:0] full;

    wire [7:0] next_row  = fill_row + 8'd1;
    wire       fill_done = in_valid & fill_last;
    wire       read_done = read_en & read_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_row    <= 8'd0;
            fill_buffer <= 1'b0;
            fill_last   <= 1'b0;
        end
        else if (job_begin) begin
            fill_row    <= 8'd0;
            fill_buffer <= 1'b0;
            fill_last   <= (pass_len == 8'd0);
        end
        else if (fill_done) begin
            fill_row    <= 8'd0;
            fill_buffer <= ~fill_buffer;
            fill_last   <= (pass_len == 8'd0);
        end
        else if (in_valid) begin
            fill_row  <= next_row;
            fill_last <= (next_row == pass_len);
        end
    end

    // A buffer is full from its last write until the sequencer's last read
    always @(posedge clk) begin
        if (!rst_n || job_begin) begin
            full <= 2'b00;
        end
        else begin
            if (fill_done) begin
                full[fill_buffer] <= 1'b1;
            end
            if (read_done) begin
                full[read_buffer] <= 1'b0;
            end
        end
    end

    // The sequencer may start on the cycle after the last write
    assign buffer_ready[0] = full[0] | (fill_done & ~fill_buffer);
    assign buffer_ready[1] = full[1] | (fill_done &  fill_buffer);

    // ------------------------------------------------------------------------
    // Buffer ports
    // ------------------------------------------------------------------------

    assign buffer0_write_en  = in_valid & ~fill_buffer;
    assign buffer1_write_en  = in_valid &  fill_buffer;
    assign buffer0_read_en   = read_en  & ~read_buffer;
    assign buffer1_read_en   = read_en  &  read_buffer;
    assign buffer0_address   = buffer0_write_en ? fill_row : read_row;
    assign buffer1_address   = buffer1_write_en ? fill_row : read_row;
    assign buffer_write_data = in_data;

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Free rows are those ahead of the fill position that may be written. A
    // released buffer adds one pass of rows while passes remain. Ready is set
    // only if a row is left after this cycle's write and after a transfer
    // that the present ready may bring.
    reg  [9:0]  free_rows;
    reg  [15:0] uncredited;
    reg         more_passes;

    wire        credit      = read_done & more_passes;
    wire [9:0]  pass_rows   = {2'b00, pass_len} + 10'd1;
    wire [9:0]  first_rows  = (pass_count != 16'd0) ? {pass_rows[8:0], 1'b0} : pass_rows;
    wire [9:0]  step        = credit ? {2'b00, pass_len} : 10'h3ff;
    wire [9:0]  free_next   = job_begin ? first_rows : free_rows + step + {9'd0, ~in_valid};
    wire        ready_next  = (free_next[9:1] != 9'd0) | (free_next[0] & ~act_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            free_rows   <= 10'd0;
            uncredited  <= 16'd0;
            more_passes <= 1'b0;
        end
        else if (job_begin) begin
            free_rows   <= free_next;
            uncredited  <= (pass_count != 16'd0) ? pass_count - 16'd1 : 16'd0;
            more_passes <= (pass_count > 16'd1);
        end
        else begin
            free_rows <= free_next;
            if (credit) begin
                uncredited  <= uncredited - 16'd1;
                more_passes <= (uncredited != 16'd1);
            end
        end
    end

    // Port flop, cleared at once by reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            act_ready <= 1'b0;
        end
        else begin
            act_ready <= ready_next;
        end
    end

endmodule
