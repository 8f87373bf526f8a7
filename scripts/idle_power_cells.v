module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    // Liberty has no function for the clock gate, so its latch is written here.
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;

    assign GCLK = CLK & enable;

endmodule

// bond pads have no function
module bondpad_70x70 (
    inout wire pad
);

endmodule
