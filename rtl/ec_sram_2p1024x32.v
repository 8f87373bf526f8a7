module ec_sram_2p1024x32 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        a_men,
    input  wire [9:0]  a_addr,
    output wire [31:0] a_dout,
    input  wire        b_men,
    input  wire        b_wen,
    input  wire [9:0]  b_addr,
    input  wire [31:0] b_din,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [9:0]  bist_addr,
    input  wire [31:0] bist_din
);

    wire [31:0] b_dout_unused;

    // one gate for both ports, open only in the cycles that access the macro
    wire        macro_clk;

    ec_clock_gate u_gate (
        .clk         (clk),
        .enable      (a_men | b_men | bist_men),
        .test_enable (test_mode),
        .gclk        (macro_clk)
    );

    // port A reads and port B writes, in BIST as in operation
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (a_men),
        .A_ADDR      (a_addr),
        .A_DIN       (32'h0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'h0),
        .A_BIST_CLK  (macro_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men & bist_ren),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (32'h0),
        .A_BIST_BM   (32'h0),
        .B_CLK       (macro_clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout_unused),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (macro_clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_men & bist_wen),
        .B_BIST_WEN  (bist_wen),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (bist_din),
        .B_BIST_BM   (32'hffff_ffff)
    );

endmodule
