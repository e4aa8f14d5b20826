// ----------------------------------------------------------------------------
// weight_loader.v  Weight port, ping-pong buffers and chain loader
// ----------------------------------------------------------------------------

`include "gemm_defs.vh"

module weight_loader #(
    parameter COLS = `GEMM_COLS
) (
    input  wire              clk,
    input  wire              rst_n,

    input  wire              wgt_valid,
    output reg               wgt_ready,
    input  wire [63:0]       wgt_data,

    input  wire              job_begin,
    input  wire [15:0]       pass_count,
    input  wire              permit,
    input  wire              chain_take,
    output reg               chain_loaded,

    output reg               wgt_shift,
    output reg  [8*COLS-1:0] shift_data,

    output wire              buffer0_read_en,
    output wire              buffer0_write_en,
    output wire [7:0]        buffer0_address,
    output wire              buffer1_read_en,
    output wire              buffer1_write_en,
    output wire [7:0]        buffer1_address,
    output wire [63:0]       buffer_write_data,
    input  wire [63:0]       buffer0_data,
    input  wire [63:0]       buffer1_data
);

    function integer gcd;
        input integer first;
        input integer second;
        integer a;
        integer b;
        integer r;
        begin
            a = first;
            b = second;
            while (b != 0) begin
                r = a % b;
                a = b;
                b = r;
            end
            gcd = a;
        end
    endfunction

    localparam        WORDS       = 2 * COLS;
    localparam        SHIFT_WIDTH = 8 * COLS;
    localparam        GRAIN       = gcd(64, SHIFT_WIDTH);
    localparam [31:0] PERIOD      = SHIFT_WIDTH / GRAIN;
    localparam [4:0]  LAST_PHASE  = PERIOD[4:0] - 5'd1;
    localparam        HELD_WIDTH  = (SHIFT_WIDTH > GRAIN) ? SHIFT_WIDTH - GRAIN : 1;
    localparam        JOIN_WIDTH  = SHIFT_WIDTH + ((HELD_WIDTH > 64) ? HELD_WIDTH : 64);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg        in_valid;
    reg [63:0] in_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end
        else begin
            in_valid <= wgt_valid & wgt_ready;
        end
    end

    always @(posedge clk) begin
        in_data <= wgt_data;
    end

    // ------------------------------------------------------------------------
    // Buffer fill
    // ------------------------------------------------------------------------

    reg [4:0] fill_word;
    reg       fill_buffer;
    reg       fill_last;
    reg [1:0] full;

    reg       loading;
    reg       load_buffer;
    reg [4:0] load_word;
    reg       load_last;

    wire [4:0] next_word    = fill_word + 5'd1;
    wire       fill_done    = in_valid & fill_last;
    wire       load_done    = loading & load_last;
    wire [1:0] buffer_ready = full | ({2{fill_done}} & {fill_buffer, ~fill_buffer});

    always @(posedge clk) begin
        if (!rst_n || job_begin) begin
            fill_word   <= 5'd0;
            fill_buffer <= 1'b0;
            fill_last   <= 1'b0;
        end
        else if (fill_done) begin
            fill_word   <= 5'd0;
            fill_buffer <= ~fill_buffer;
            fill_last   <= 1'b0;
        end
        else if (in_valid) begin
            fill_word <= next_word;
            fill_last <= (next_word == WORDS - 1);
        end
    end

    // A buffer is full from its last write until the loader's last read
    always @(posedge clk) begin
        if (!rst_n || job_begin) begin
            full <= 2'b00;
        end
        else begin
            if (fill_done) begin
                full[fill_buffer] <= 1'b1;
            end
            if (load_done) begin
                full[load_buffer] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Same accounting as the activation port, in words
    reg  [6:0]  free_words;
    reg  [15:0] uncredited;
    reg         more_passes;

    wire        credit      = load_done & more_passes;
    wire [6:0]  first_words = (pass_count != 16'd0) ? 2 * WORDS : WORDS;
    wire [6:0]  step        = credit ? WORDS - 1 : 7'h7f;
    wire [6:0]  free_next   = job_begin ? first_words : free_words + step + {6'd0, ~in_valid};
    wire        ready_next  = (free_next[6:1] != 6'd0) | (free_next[0] & ~wgt_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            free_words  <= 7'd0;
            uncredited  <= 16'd0;
            more_passes <= 1'b0;
        end
        else if (job_begin) begin
            free_words  <= free_next;
            uncredited  <= (pass_count != 16'd0) ? pass_count - 16'd1 : 16'd0;
            more_passes <= (pass_count > 16'd1);
        end
        else begin
            free_words <= free_next;
            if (credit) begin
                uncredited  <= uncredited - 16'd1;
                more_passes <= (uncredited != 16'd1);
            end
        end
    end

    // Port flop, cleared at once by reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wgt_ready <= 1'b0;
        end
        else begin
            wgt_ready <= ready_next;
        end
    end

    // ------------------------------------------------------------------------
    // Load control
    // ------------------------------------------------------------------------

    // A load waits for its permit, which comes once every row of the array has
    // copied the weights of the running pass, and for a full buffer.
    reg        permit_pending;
    reg  [4:0] load_phase;

    wire       load_start = (permit_pending | permit) & ~loading & ~chain_loaded & buffer_ready[load_buffer];
    wire [4:0] load_next  = load_word + 5'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            permit_pending <= 1'b0;
        end
        else if (job_begin) begin
            permit_pending <= 1'b1;
        end
        else begin
            permit_pending <= (permit_pending | permit) & ~load_start;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || job_begin) begin
            loading      <= 1'b0;
            load_buffer  <= 1'b0;
            load_word    <= 5'd0;
            load_last    <= 1'b0;
            load_phase   <= 5'd0;
            chain_loaded <= 1'b0;
        end
        else begin
            if (load_start) begin
                loading    <= 1'b1;
                load_word  <= 5'd0;
                load_last  <= 1'b0;
                load_phase <= 5'd0;
            end
            else if (load_done) begin
                loading     <= 1'b0;
                load_buffer <= ~load_buffer;
            end
            else if (loading) begin
                load_word  <= load_next;
                load_last  <= (load_next == WORDS - 1);
                load_phase <= (load_phase == LAST_PHASE) ? 5'd0 : load_phase + 5'd1;
            end

            if (load_done) begin
                chain_loaded <= 1'b1;
            end
            else if (chain_take) begin
                chain_loaded <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer ports
    // ------------------------------------------------------------------------

    assign buffer0_write_en  = in_valid & ~fill_buffer;
    assign buffer1_write_en  = in_valid &  fill_buffer;
    assign buffer0_read_en   = loading  & ~load_buffer;
    assign buffer1_read_en   = loading  &  load_buffer;
    assign buffer0_address   = {3'd0, buffer0_write_en ? fill_word : load_word};
    assign buffer1_address   = {3'd0, buffer1_write_en ? fill_word : load_word};
    assign buffer_write_data = in_data;

    // ------------------------------------------------------------------------
    // Read register
    // ------------------------------------------------------------------------

    reg        fetch_valid;
    reg        fetch_buffer;
    reg [4:0]  fetch_phase;
    reg        word_valid;
    reg [4:0]  word_phase;
    reg [63:0] word_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid  <= 1'b0;
            fetch_buffer <= 1'b0;
            fetch_phase  <= 5'd0;
            word_valid   <= 1'b0;
            word_phase   <= 5'd0;
        end
        else begin
            fetch_valid  <= loading;
            fetch_buffer <= load_buffer;
            fetch_phase  <= load_phase;
            word_valid   <= fetch_valid;
            word_phase   <= fetch_phase;
        end
    end

    always @(posedge clk) begin
        if (fetch_valid) begin
            word_q <= fetch_buffer ? buffer1_data : buffer0_data;
        end
    end

    // ------------------------------------------------------------------------
    // Gearbox
    // ------------------------------------------------------------------------

    // Word k of a period lands at bit (64 k) mod SHIFT_WIDTH above the bits
    // held from earlier words, and a shift leaves once SHIFT_WIDTH bits are
    // there. At COLS = 12 this is three words to two shifts.
    reg  [HELD_WIDTH-1:0] held;
    reg  [JOIN_WIDTH-1:0] joined;
    reg                   emit;

    wire [JOIN_WIDTH-1:0] held_wide = {{(JOIN_WIDTH-HELD_WIDTH){1'b0}}, held};
    wire [JOIN_WIDTH-1:0] word_wide = {{(JOIN_WIDTH-64){1'b0}}, word_q};

    integer phase;
    integer offset;

    always @* begin
        joined = {JOIN_WIDTH{1'b0}};
        emit   = 1'b0;
        for (phase = 0; phase < PERIOD; phase = phase + 1) begin
            offset = (64 * phase) % SHIFT_WIDTH;
            if (word_phase == phase[4:0]) begin
                joined = (held_wide & ~({JOIN_WIDTH{1'b1}} << offset)) | (word_wide << offset);
                emit   = (offset + 64 >= SHIFT_WIDTH);
            end
        end
    end

    always @(posedge clk) begin
        if (word_valid) begin
            if (emit) begin
                held       <= joined[SHIFT_WIDTH+HELD_WIDTH-1:SHIFT_WIDTH];
                shift_data <= joined[SHIFT_WIDTH-1:0];
            end
            else begin
                held <= joined[HELD_WIDTH-1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            wgt_shift <= 1'b0;
        end
        else begin
            wgt_shift <= word_valid & emit;
        end
    end

endmodule
