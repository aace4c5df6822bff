// Formal model of the kit's clock gating cell, for yosys, which cannot read the kit's UDP latch.
// The enable latch is open while CLK is low and holds GATE | SCE, as in the kit's Verilog model.
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latched;

    always @*
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
