module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg open;

    // latch transparent while CLK is low
    always @(CLK or GATE or SCE)
        if (!CLK)
            open <= GATE | SCE;

    assign GCLK = CLK & open;

endmodule

module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule
