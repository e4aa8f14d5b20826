// ----------------------------------------------------------------------------
// job_crossing.v  Start request and done event toggles between clocks
// ----------------------------------------------------------------------------
module job_crossing (
    input  wire hclk,
    input  wire crossing_rst_n,
    input  wire start_request,
    output wire done_event,
    input  wire clk,
    input  wire compute_rst_n,
    output wire job_start,
    input  wire job_done
);

    reg  request_toggle_q;
    wire request_synced;
    reg  request_seen_q;
    reg  job_start_q;
    reg  done_toggle_q;
    wire done_synced;
    reg  done_seen_q;
    reg  done_event_stage1_q;
    reg  done_event_stage2_q;

    // ------------------------------------------------------------------------
    // Start request, hclk to clk
    // ------------------------------------------------------------------------
    always @(posedge hclk) begin
        if (!crossing_rst_n)
            request_toggle_q <= 1'b0;
        else if (start_request)
            request_toggle_q <= ~request_toggle_q;
    end

    sync_2ff u_request_sync (
        .clk      (clk),
        .clear    (~compute_rst_n),
        .data_in  (request_toggle_q),
        .data_out (request_synced)
    );

    always @(posedge clk) begin
        if (!compute_rst_n) begin
            request_seen_q <= 1'b0;
            job_start_q    <= 1'b0;
        end else begin
            request_seen_q <= request_synced;
            job_start_q    <= request_synced ^ request_seen_q;
        end
    end

    assign job_start = job_start_q;

    // ------------------------------------------------------------------------
    // Done event, clk to hclk
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!compute_rst_n)
            done_toggle_q <= 1'b0;
        else if (job_done)
            done_toggle_q <= ~done_toggle_q;
    end

    sync_2ff u_done_sync (
        .clk      (hclk),
        .clear    (~crossing_rst_n),
        .data_in  (done_toggle_q),
        .data_out (done_synced)
    );

    // detector and mask delay
    // The clear asserts asynchronously to hclk, so on its first edge the
    // detector flops may clear unevenly and show a false edge. Two cleared
    // stages behind the detector drop it before it reaches STATUS.
    always @(posedge hclk) begin
        if (!crossing_rst_n) begin
            done_seen_q         <= 1'b0;
            done_event_stage1_q <= 1'b0;
            done_event_stage2_q <= 1'b0;
        end else begin
            done_seen_q         <= done_synced;
            done_event_stage1_q <= done_synced ^ done_seen_q;
            done_event_stage2_q <= done_event_stage1_q;
        end
    end

    assign done_event = done_event_stage2_q;

endmodule
