`timescale 1ns/10ps

module scan_shift_tb;

    parameter integer BITS = 16;
    parameter integer SHIFT0 = 4;
    parameter integer SHIFT1 = 4;
    parameter integer SHIFT2 = 4;
    parameter integer SHIFT3 = 4;
    parameter [3:0] INVERT = 4'b0000;

    localparam real PERIOD = 40.0;

    reg        clk;
    reg        rst_n = 1'b1;
    reg        test_mode = 1'b1;
    reg        scan_en = 1'b1;
    reg  [3:0] scan_in;
    wire [3:0] scan_out;
    wire       tdm_sout;
    wire       tdm_rout;
    wire       spi_miso;
    wire       irq;
    wire       bist_fail;

    // tdm_clk and spi_sclk are held low because the test clock muxes select clk
    musselshell dut (
        .clk       (clk),
        .tdm_clk   (1'b0),
        .tdm_fs    (1'b0),
        .tdm_rin   (1'b0),
        .tdm_sin   (1'b0),
        .tdm_sout  (tdm_sout),
        .tdm_rout  (tdm_rout),
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .bist_fail (bist_fail),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    reg [3:0] pattern [0:BITS-1];
    reg [3:0] observed [0:BITS-1];
    integer shift [0:3];
    reg [31:0] lfsr [0:3];
    integer chain;
    integer cycle;
    integer compared;
    integer mismatches;
    integer early;
    integer failures;
    reg expected;

    initial begin
        shift[0] = SHIFT0;
        shift[1] = SHIFT1;
        shift[2] = SHIFT2;
        shift[3] = SHIFT3;
        lfsr[0] = 32'h1d87_2b41;
        lfsr[1] = 32'h5a0c_e963;
        lfsr[2] = 32'hb3f1_0487;
        lfsr[3] = 32'h7e29_d5a2;
        for (cycle = 0; cycle < BITS; cycle = cycle + 1) begin
            for (chain = 0; chain < 4; chain = chain + 1) begin
                pattern[cycle][chain] = lfsr[chain][0];
                lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
            end
        end

        // shift
        // inputs change a quarter period after the rising edge, and outputs are sampled 1 ns before the next
        // one. The first edge of clk, from unknown to 1, takes unknown scan inputs.
        clk = 1'b1;
        for (cycle = 0; cycle < BITS; cycle = cycle + 1) begin
            #(PERIOD / 4);
            scan_in = pattern[cycle];
            #(PERIOD / 4);
            clk = 1'b0;
            #(PERIOD / 2 - 1.0);
            observed[cycle] = scan_out;
            #1.0;
            clk = 1'b1;
        end

        // compare
        // nothing was reset, so a scan_out must stay unknown until its chain has filled
        failures = 0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            compared = 0;
            mismatches = 0;
            early = 0;
            for (cycle = 0; cycle < BITS; cycle = cycle + 1) begin
                if (cycle < shift[chain]) begin
                    if (observed[cycle][chain] !== 1'bx)
                        early = early + 1;
                end else begin
                    expected = pattern[cycle - shift[chain]][chain] ^ INVERT[chain];
                    compared = compared + 1;
                    if (observed[cycle][chain] !== expected) begin
                        if (mismatches == 0)
                            $display("chain %0d: first mismatch at cycle %0d, scan_out %b, expected %b",
                                     chain, cycle, observed[cycle][chain], expected);
                        mismatches = mismatches + 1;
                    end
                end
            end
            $display("chain %0d: shift %0d cycles, %s, %0d bits compared, %0d mismatches, %0d known before filling",
                     chain, shift[chain], INVERT[chain] ? "inverted" : "direct", compared, mismatches, early);
            if (mismatches != 0 || early != 0 || compared < 8)
                failures = failures + 1;
        end
        if (failures == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL: %0d of 4 chains", failures);
        $finish;
    end

endmodule
