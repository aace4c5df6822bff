// Kit cells that the Liberty-derived models leave out, and the bond pads

// Integrated clock gate: the enable latch is open while CLK is low
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable_latched;

    /* verilator lint_off LATCH */
    always @(*)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;
endmodule

module bondpad_70x70 (input pad);
endmodule
