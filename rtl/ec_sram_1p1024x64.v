module ec_sram_1p1024x64 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [9:0]  addr,
    input  wire [63:0] din,
    input  wire [63:0] bm,
    output wire [63:0] dout,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [9:0]  bist_addr,
    input  wire [63:0] bist_din
);

    // clock only the cycles that access the macro, in operation or in the march
    wire macro_clk;

    ec_clock_gate u_gate (
        .clk         (clk),
        .enable      (men | bist_men),
        .test_enable (test_mode),
        .gclk        (macro_clk)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (macro_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

endmodule
