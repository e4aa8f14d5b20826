// ----------------------------------------------------------------------------
// core_scan_shift_tb.sv  Shift through every scan chain of the core
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module core_scan_shift_tb;

    localparam CHAINS     = 9;
    localparam EXTRA_BITS = 256;
    localparam PERIOD_NS  = 5.0;

    reg                  clk = 1'b0;
    reg                  hclk = 1'b0;
    reg  [CHAINS-1:0]    scan_in;
    wire [CHAINS-1:0]    scan_out;

    integer              length   [CHAINS];
    integer              inverted [CHAINS];
    bit                  pattern  [CHAINS][$];
    integer              seed;
    integer              failures = 0;

    // Chains 0 to 7 shift on clk and chain 8 on hclk. Both clocks run at
    // the test period and in step, since no chain sees both.
    gemm_core dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .hclk      (hclk),
        .hresetn   (1'b1),
        .act_valid (1'b0),
        .act_ready (),
        .act_data  (128'd0),
        .wgt_valid (1'b0),
        .wgt_ready (),
        .wgt_data  (64'd0),
        .res_valid (),
        .res_ready (1'b0),
        .res_data  (),
        .res_last  (),
        .hsel      (1'b0),
        .haddr     (8'd0),
        .htrans    (2'd0),
        .hwrite    (1'b0),
        .hsize     (3'd0),
        .hwdata    (32'd0),
        .hready    (1'b1),
        .hrdata    (),
        .hreadyout (),
        .hresp     (),
        .irq       (),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(PERIOD_NS / 2) begin
        clk  = ~clk;
        hclk = ~hclk;
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Bit t of a chain's pattern goes in before rising edge t + 1 and must
    // come out after edge t + length, inverted where the chain inverts.
    // Until that edge the output still shows the chain's unknown start, so
    // the first known bit gives the length.
    initial begin
        integer longest;
        integer first_known [CHAINS];
        integer errors      [CHAINS];
        logic   expected;
        string  name;

        // Expected chains
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) begin
                $fatal(1, "scan_shift_tb: +length%0d is missing", chain);
            end
            name = $sformatf("inverted%0d=%%d", chain);
            if (!$value$plusargs(name, inverted[chain])) begin
                $fatal(1, "scan_shift_tb: +inverted%0d is missing", chain);
            end
        end

        // Shift
        void'($urandom(seed));
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest            = (length[chain] > longest) ? length[chain] : longest;
            first_known[chain] = -1;
            errors[chain]      = 0;
        end

        for (int edges = 1; edges <= longest + EXTRA_BITS; edges++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain].push_back($urandom % 2);
                scan_in[chain] = pattern[chain][edges - 1];
            end
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
                    first_known[chain] = edges;
                end
                if (edges >= length[chain]) begin
                    expected = pattern[chain][edges - length[chain]] ^ inverted[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4) begin
                            $display("chain %0d: after edge %0d scan_out is %b, expected %b",
                                     chain, edges, scan_out[chain], expected);
                        end
                        errors[chain]++;
                    end
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, inverted %0d, first known output after edge %0d, %0d bits wrong of %0d",
                     chain, length[chain], inverted[chain], first_known[chain], errors[chain], EXTRA_BITS);
            if (errors[chain] != 0 || first_known[chain] != length[chain]) begin
                failures++;
            end
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d of %0d chains", failures, CHAINS);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
