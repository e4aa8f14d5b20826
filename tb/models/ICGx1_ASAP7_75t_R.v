// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Simulation model of the integrated clock gate
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // enable latch, open while CLK is low
    always_latch
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
