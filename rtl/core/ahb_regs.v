// ----------------------------------------------------------------------------
// ahb_regs.v  AHB-Lite slave and job control registers
// ----------------------------------------------------------------------------
`include "gemm_defs.vh"

module ahb_regs #(
    parameter COLS = `GEMM_COLS
) (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        fabric_rst_n,
    input  wire        compute_in_reset,
    input  wire        done_event,
    output wire        start_request,
    input  wire        hsel,
    input  wire [7:0]  haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire [31:0] hrdata,
    output wire        hreadyout,
    output wire        hresp,
    output wire        irq,
    output wire [7:0]  pass_len,
    output wire [15:0] pass_count
);

    // register map
    localparam [7:0]  ADDR_ID         = 8'h00;
    localparam [7:0]  ADDR_CTRL       = 8'h04;
    localparam [7:0]  ADDR_STATUS     = 8'h08;
    localparam [7:0]  ADDR_IRQ_ENABLE = 8'h0C;
    localparam [7:0]  ADDR_PASS_LEN   = 8'h10;
    localparam [7:0]  ADDR_PASS_COUNT = 8'h14;

    localparam        SEL_ID          = 0;
    localparam        SEL_CTRL        = 1;
    localparam        SEL_STATUS      = 2;
    localparam        SEL_IRQ_ENABLE  = 3;
    localparam        SEL_PASS_LEN    = 4;
    localparam        SEL_PASS_COUNT  = 5;

    localparam [7:0]  COLS_FIELD      = COLS;
    localparam [15:0] ID_VALUE        = {`GEMM_VERSION, COLS_FIELD};

    // address phase
    wire        transfer;
    wire [5:0]  select;
    wire        address_ok;
    wire        size_ok;
    wire        ctrl_write;
    wire        guarded_write;
    wire        error_static;

    // data phase record and response
    reg         data_write_q;
    reg         data_read_q;
    reg  [5:0]  data_select_q;
    reg         hreadyout_q;
    reg         hresp_q;
    wire        data_okay;
    wire        data_waiting;
    wire        write_now;
    wire        start_pending;
    wire        start_hazard;
    wire        response_error_base;
    wire        response_ready_base;
    wire        hresp_next;
    wire        hreadyout_next;

    // registers
    reg         busy_q;
    reg         done_q;
    reg         aborted_q;
    reg  [2:1]  irq_enable_q;
    reg  [7:0]  pass_len_q;
    reg  [15:0] pass_count_q;
    reg         irq_q;
    reg  [15:0] hrdata_q;
    wire        write_status;
    wire        write_irq_enable;
    wire        write_pass_len;
    wire        write_pass_count;
    wire        start_accepted;
    wire        start_go;
    wire        start_refused;
    wire        abort_event;
    wire        busy_next;
    wire        done_next;
    wire        aborted_next;
    wire [2:1]  irq_enable_next;
    wire [7:0]  pass_len_next;
    wire [15:0] pass_count_next;
    wire [5:0]  read_select;
    wire [15:0] read_data_next;

    // ------------------------------------------------------------------------
    // Address phase decode and error decision
    // ------------------------------------------------------------------------
    assign transfer = hsel & htrans[1] & hready;

    assign select[SEL_ID]         = (haddr == ADDR_ID);
    assign select[SEL_CTRL]       = (haddr == ADDR_CTRL);
    assign select[SEL_STATUS]     = (haddr == ADDR_STATUS);
    assign select[SEL_IRQ_ENABLE] = (haddr == ADDR_IRQ_ENABLE);
    assign select[SEL_PASS_LEN]   = (haddr == ADDR_PASS_LEN);
    assign select[SEL_PASS_COUNT] = (haddr == ADDR_PASS_COUNT);

    assign address_ok    = |select;
    assign size_ok       = (hsize == 3'b010);
    assign ctrl_write    = hwrite & select[SEL_CTRL];
    assign guarded_write = hwrite & (select[SEL_CTRL] | select[SEL_PASS_LEN] | select[SEL_PASS_COUNT]);

    assign error_static = ~address_ok
                        | ~size_ok
                        | (ctrl_write & compute_in_reset)
                        | (guarded_write & busy_q);

    // ------------------------------------------------------------------------
    // Data phase record
    // ------------------------------------------------------------------------
    // Reset straight from the pin so that an address phase in the first
    // cycle after hresetn rises is kept while the synchronizer still holds.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_write_q  <= 1'b0;
            data_read_q   <= 1'b0;
            data_select_q <= 6'b000000;
        end else if (hready) begin
            data_write_q  <= transfer & hwrite;
            data_read_q   <= transfer & ~hwrite;
            data_select_q <= select;
        end
    end

    assign data_okay     = hreadyout_q & ~hresp_q;
    assign data_waiting  = ~hreadyout_q & ~hresp_q;
    assign write_now     = data_write_q & data_okay;
    assign start_pending = write_now & data_select_q[SEL_CTRL];

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    // A CTRL write in its data phase counts as BUSY once HWDATA[0] shows
    // START. HWDATA arrives late, so that bit meets the response flops
    // through one gate and everything else is settled in the base terms.
    assign start_hazard = transfer & guarded_write & start_pending;

    assign response_error_base = transfer ? error_static : (hresp_q & ~hreadyout_q);
    assign response_ready_base = transfer ? (fabric_rst_n & ~error_static) : (hreadyout_q | hresp_q | fabric_rst_n);

    assign hresp_next     = response_error_base | (start_hazard & hwdata[0]);
    assign hreadyout_next = response_ready_base & ~(start_hazard & hwdata[0]);

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
        end else begin
            hreadyout_q <= hreadyout_next;
            hresp_q     <= hresp_next;
        end
    end

    // ------------------------------------------------------------------------
    // Register updates
    // ------------------------------------------------------------------------
    assign write_status     = write_now & data_select_q[SEL_STATUS];
    assign write_irq_enable = write_now & data_select_q[SEL_IRQ_ENABLE];
    assign write_pass_len   = write_now & data_select_q[SEL_PASS_LEN];
    assign write_pass_count = write_now & data_select_q[SEL_PASS_COUNT];

    // job start and abort
    assign start_accepted = start_pending & hwdata[0];
    assign start_go       = start_accepted & ~compute_in_reset;
    assign start_refused  = start_accepted & compute_in_reset;
    assign abort_event    = busy_q & compute_in_reset;

    // status events win over write-one-to-clear
    assign busy_next    = start_go | (busy_q & ~done_event & ~compute_in_reset);
    assign done_next    = done_event | (done_q & ~(write_status & hwdata[1]));
    assign aborted_next = abort_event | start_refused | (aborted_q & ~(write_status & hwdata[2]));

    assign irq_enable_next = write_irq_enable ? hwdata[2:1]  : irq_enable_q;
    assign pass_len_next   = write_pass_len   ? hwdata[7:0]  : pass_len_q;
    assign pass_count_next = write_pass_count ? hwdata[15:0] : pass_count_q;

    always @(posedge hclk) begin
        if (!fabric_rst_n) begin
            busy_q       <= 1'b0;
            done_q       <= 1'b0;
            aborted_q    <= 1'b0;
            irq_enable_q <= 2'b00;
            pass_len_q   <= 8'h00;
            pass_count_q <= 16'h0000;
            irq_q        <= 1'b0;
        end else begin
            busy_q       <= busy_next;
            done_q       <= done_next;
            aborted_q    <= aborted_next;
            irq_enable_q <= irq_enable_next;
            pass_len_q   <= pass_len_next;
            pass_count_q <= pass_count_next;
            irq_q        <= |({aborted_next, done_next} & irq_enable_next);
        end
    end

    assign start_request = start_go;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // Reads take the register values after this edge, so a read directly
    // behind a write or a START returns what that write left.
    assign read_select = transfer ? (select & {6{~hwrite & size_ok}}) : (data_select_q & {6{data_read_q & data_waiting}});

    // Register bits 31:16 all read 0, so the read flops hold only 15:0.
    assign read_data_next = ({16{read_select[SEL_ID]}}         & ID_VALUE)
                          | ({16{read_select[SEL_STATUS]}}     & {13'h0000, aborted_next, done_next, busy_next})
                          | ({16{read_select[SEL_IRQ_ENABLE]}} & {13'h0000, irq_enable_next, 1'b0})
                          | ({16{read_select[SEL_PASS_LEN]}}   & {8'h00, pass_len_next})
                          | ({16{read_select[SEL_PASS_COUNT]}} & pass_count_next);

    always @(posedge hclk) begin
        if (!fabric_rst_n)
            hrdata_q <= 16'h0000;
        else
            hrdata_q <= read_data_next;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign hrdata     = {16'h0000, hrdata_q};
    assign hreadyout  = hreadyout_q;
    assign hresp      = hresp_q;
    assign irq        = irq_q;
    assign pass_len   = pass_len_q;
    assign pass_count = pass_count_q;

endmodule
