// ----------------------------------------------------------------------------
// sequencer.v  Job and pass control of the compute core
// ----------------------------------------------------------------------------

module sequencer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        job_start,
    input  wire [7:0]  job_pass_len,
    input  wire [15:0] job_pass_count,
    output reg         job_begin,
    output reg  [7:0]  pass_len,
    output reg  [15:0] pass_count,
    output wire        job_done,

    input  wire [1:0]  buffer_ready,
    output reg         read_en,
    output reg         read_buffer,
    output reg  [7:0]  read_row,
    output reg         read_first,
    output reg         read_last,

    input  wire        chain_loaded,
    output wire        chain_take,
    output reg         wgt_permit,

    output reg         drain_start,
    output reg         drain_first,
    output reg         drain_bank,
    output reg         drain_final,
    input  wire        final_written,

    output reg         result_start,
    output reg         result_bank,
    input  wire        result_done,

    output reg         array_en
);

    // ------------------------------------------------------------------------
    // Pass timing
    // ------------------------------------------------------------------------

    // Cycle 0 of a pass is its first activation read, and its codes reach
    // tile 0 in cycle 2. The last row to swap weights (row 3 of tile 7) does
    // so at the edge ending cycle 41, and a load started in cycle 38 shifts
    // first at the edge ending cycle 42. Column sums reach the drain's input
    // register in cycle 45, and its accumulator reads run two cycles ahead.
    localparam [5:0] PERMIT_AT = 6'd36;
    localparam [5:0] DRAIN_AT  = 6'd41;
    localparam [5:0] TIMER_END = 6'd63;

    // ------------------------------------------------------------------------
    // Job
    // ------------------------------------------------------------------------

    reg job_active;

    wire accept_job = job_start & ~job_active;

    always @(posedge clk) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            job_begin  <= 1'b0;
            pass_len   <= 8'd0;
            pass_count <= 16'd0;
        end
        else begin
            job_begin <= accept_job;
            if (accept_job) begin
                job_active <= 1'b1;
                pass_len   <= job_pass_len;
                pass_count <= job_pass_count;
            end
            else if (result_done) begin
                job_active <= 1'b0;
            end
        end
    end

    assign job_done = result_done;

    // ------------------------------------------------------------------------
    // Pass start
    // ------------------------------------------------------------------------

    // A pass starts once its activation buffer is full, its weights are in
    // the chain and M + 3 cycles have passed since the previous start, so
    // that it reads no accumulator row in a cycle in which the previous pass
    // writes one.
    reg [15:0] next_pass;
    reg        final_next;
    reg        all_started;
    reg [8:0]  gap_count;
    reg [5:0]  pass_cycle;
    reg        running_first;
    reg        running_bank;
    reg        running_final;

    wire       spaced = (gap_count == 9'd0);
    wire       start  = job_active & ~job_begin & ~all_started & spaced & chain_loaded & buffer_ready[next_pass[0]];

    assign chain_take = start;

    always @(posedge clk) begin
        if (!rst_n || job_begin) begin
            next_pass     <= 16'd0;
            final_next    <= (pass_count == 16'd0);
            all_started   <= 1'b0;
            gap_count     <= 9'd0;
            pass_cycle    <= TIMER_END;
            running_first <= 1'b0;
            running_bank  <= 1'b0;
            running_final <= 1'b0;
        end
        else if (start) begin
            next_pass     <= next_pass + 16'd1;
            final_next    <= (next_pass + 16'd1 == pass_count);
            all_started   <= final_next;
            gap_count     <= {1'b0, pass_len} + 9'd3;
            pass_cycle    <= 6'd0;
            running_first <= (next_pass == 16'd0);
            running_bank  <= next_pass[0];
            running_final <= final_next;
        end
        else begin
            if (gap_count != 9'd0) begin
                gap_count <= gap_count - 9'd1;
            end
            if (pass_cycle != TIMER_END) begin
                pass_cycle <= pass_cycle + 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Activation reads
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            read_en     <= 1'b0;
            read_buffer <= 1'b0;
            read_row    <= 8'd0;
            read_first  <= 1'b0;
            read_last   <= 1'b0;
        end
        else if (start) begin
            read_en     <= 1'b1;
            read_buffer <= next_pass[0];
            read_row    <= 8'd0;
            read_first  <= 1'b1;
            read_last   <= (pass_len == 8'd0);
        end
        else if (read_en && read_last) begin
            read_en    <= 1'b0;
            read_first <= 1'b0;
        end
        else if (read_en) begin
            read_row   <= read_row + 8'd1;
            read_first <= 1'b0;
            read_last  <= (read_row + 8'd1 == pass_len);
        end
    end

    // ------------------------------------------------------------------------
    // Pass events
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            wgt_permit   <= 1'b0;
            drain_start  <= 1'b0;
            drain_first  <= 1'b0;
            drain_bank   <= 1'b0;
            drain_final  <= 1'b0;
            result_start <= 1'b0;
            result_bank  <= 1'b0;
        end
        else begin
            wgt_permit   <= (pass_cycle == PERMIT_AT) & ~running_final;
            drain_start  <= (pass_cycle == DRAIN_AT);
            drain_first  <= running_first;
            drain_bank   <= running_bank;
            drain_final  <= running_final;
            result_start <= final_written;
            result_bank  <= pass_count[0];
        end
    end

    // Array enable from job start to the last bank write
    always @(posedge clk) begin
        if (!rst_n) begin
            array_en <= 1'b0;
        end
        else if (accept_job) begin
            array_en <= 1'b1;
        end
        else if (final_written) begin
            array_en <= 1'b0;
        end
    end

endmodule
