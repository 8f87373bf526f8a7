`timescale 1ns/1ps

module bist_fault_tb;

    localparam real PERIOD_NS = 9.615;
    localparam real TDM_NS = 122.07;
    localparam real SCLK_NS = 50.0;

    reg        clk = 1'b0;
    reg        rst_n = 1'b1;
    reg        tdm_clk = 1'b0;
    reg        tdm_fs = 1'b0;
    reg        spi_sclk = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    wire       tdm_sout;
    wire       tdm_rout;
    wire       spi_miso;
    wire       irq;
    wire       bist_fail;
    wire [3:0] scan_out;

    assign (weak0, weak1) spi_miso = 1'b0;

    musselshell dut (
        .tdm_clk   (tdm_clk),
        .tdm_fs    (tdm_fs),
        .tdm_rin   (1'b1),
        .tdm_sin   (1'b1),
        .tdm_sout  (tdm_sout),
        .tdm_rout  (tdm_rout),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .bist_fail (bist_fail),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;
    always #(TDM_NS / 2.0) tdm_clk = ~tdm_clk;

    // frame pulse every 1,024 bit periods
    integer bit_count = 0;

    always @(negedge tdm_clk) begin
        tdm_fs <= (bit_count == 0) && rst_n;
        bit_count <= (bit_count + 1) % 1024;
    end

    // macro under test, BIST_MAP bit and the faulty cell
    string  macro_name;
    integer map_bit;
    integer inject = 1;
    integer errors = 0;

    localparam integer FAULT_ADDRESS = 10'h2A5;
    localparam integer FAULT_BIT = 9;

    // stuck-at-0 cell, written back between the march's clock edges
    always @(negedge clk) begin
        if (inject != 0) begin
            case (macro_name)
                "coef_b2_hi": dut.u_canceller.coef_b2_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
                "hist1": dut.u_canceller.hist1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT + 40] = 1'b0;
                "syn": dut.u_suppressor.syn.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
                default: begin
                end
            endcase
        end
    end

    task automatic spi_transfer(input reg read, input [6:0] address, input [15:0] data, output [15:0] result);
        integer    total;
        integer    i;
        reg [31:0] bits;

        total = read ? 32 : 24;
        bits = read ? {1'b1, address, 24'd0} : {1'b0, address, data, 8'd0};
        spi_cs_n = 1'b0;
        spi_mosi = bits[31];
        result = 16'd0;
        #(SCLK_NS / 2.0);
        for (i = 0; i < total; i = i + 1) begin
            if (read && i >= 16)
                result = {result[14:0], spi_miso};
            spi_sclk = 1'b1;
            #(SCLK_NS / 2.0);
            spi_sclk = 1'b0;
            spi_mosi = bits[30 - i];
            #(SCLK_NS / 2.0);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(200.0);
    endtask

    task automatic expect_register(input [6:0] address, input [15:0] mask, input [15:0] value);
        reg [15:0] data;
        spi_transfer(1'b1, address, 16'd0, data);
        if ((data & mask) !== value) begin
            errors = errors + 1;
            $display("error: register %02h reads %04h, expected %04h under mask %04h", address, data, value, mask);
        end
    endtask

    initial begin : main
        reg [15:0] data;
        integer    polls;

        if (!$value$plusargs("macro=%s", macro_name))
            macro_name = "syn";
        if ($value$plusargs("inject=%d", inject)) begin
        end
        case (macro_name)
            "coef_b2_hi": map_bit = 5;
            "hist1": map_bit = 9;
            default: map_bit = 11;
        endcase

        #(5.0);
        rst_n = 1'b0;
        #(1000.0);
        rst_n = 1'b1;
        #(200.0);

        spi_transfer(1'b0, 7'h02, 16'h0001, data);

        // the run starts at the frame handed over after the request and ends within that frame
        polls = 0;
        data = 16'h0010;
        while ((data & 16'h0013) != 16'h0002 && polls < 40) begin
            #(20000.0);
            spi_transfer(1'b1, 7'h03, 16'd0, data);
            polls = polls + 1;
        end

        expect_register(7'h03, 16'h0017, 16'h0006);
        expect_register(7'h06, 16'h0FFF, 16'h0001 << map_bit);
        if (bist_fail !== 1'b1) begin
            errors = errors + 1;
            $display("error: bist_fail is %b after a failed run", bist_fail);
        end

        $display("%s: STATUS polled %0d times, bist_fail %b", macro_name, polls, bist_fail);
        if (errors == 0)
            $display("BIST FAULT PASS %s", macro_name);
        else
            $display("BIST FAULT FAIL %s", macro_name);
        $finish;
    end

    initial begin : watchdog
        #(2.0e6);
        $display("BIST FAULT FAIL watchdog");
        $finish;
    end

endmodule
