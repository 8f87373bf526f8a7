`timescale 1ns/1ps

module ec_spi_regs_tb;

    localparam real CLK_HALF  = 4.8075;
    localparam real CLK_CLOCK = 2.0 * CLK_HALF;
    localparam real SPI_HALF  = 25.0;

    reg clk = 1'b0;

    always #(CLK_HALF) clk = ~clk;

    reg         pad_rst_n = 1'b1;
    reg         spi_sclk = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    reg         bist_busy = 1'b0;
    reg         bist_done = 1'b0;
    reg         bist_fail = 1'b0;
    reg [11:0]  bist_map = 12'h000;
    reg         bist_pending = 1'b0;
    reg         frame_overrun = 1'b0;
    reg [15:0]  frame_cycles = 16'd0;
    wire        rst_n;
    wire        spi_miso;
    wire        spi_miso_en;
    wire [31:0] ch_enable;
    wire [31:0] law;
    wire [15:0] mu;
    wire [15:0] delta;
    wire [15:0] power_floor;
    wire [7:0]  dt_threshold;
    wire [10:0] holdoff;
    wire [8:0]  recovery;
    wire [15:0] sx_floor;
    wire [3:0]  gain_floor;
    wire        alc_enable;
    wire [15:0] alc_target;
    wire [15:0] alc_noise;
    wire [255:0] slot_map;
    wire        tdm_soft_reset;
    wire        core_soft_reset;
    wire        bist_request;
    wire        irq;

    ec_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (pad_rst_n),
        .test_mode (1'b0),
        .rst_n_out (rst_n)
    );

    ec_spi_regs dut (
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .spi_miso_en     (spi_miso_en),
        .clk             (clk),
        .core_clk        (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .ch_enable       (ch_enable),
        .law             (law),
        .mu              (mu),
        .delta           (delta),
        .power_floor     (power_floor),
        .dt_threshold    (dt_threshold),
        .holdoff         (holdoff),
        .recovery        (recovery),
        .sx_floor        (sx_floor),
        .gain_floor      (gain_floor),
        .alc_enable      (alc_enable),
        .alc_target      (alc_target),
        .alc_noise       (alc_noise),
        .slot_map        (slot_map),
        .tdm_soft_reset  (tdm_soft_reset),
        .core_soft_reset (core_soft_reset),
        .bist_request    (bist_request),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_map        (bist_map),
        .bist_pending    (bist_pending),
        .frame_overrun   (frame_overrun),
        .frame_cycles    (frame_cycles),
        .irq             (irq)
    );

    int errors = 0;
    int transfers = 0;
    bit wrong_expectation = 1'b0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    endtask

    // register model
    reg [15:0] model [0:127];
    reg [15:0] writable [0:127];
    bit        done_flag = 1'b0;
    bit [1:0]  irq_flags = 2'b00;

    task automatic reset_model();
        for (int a = 0; a < 128; a++) begin
            model[a]    = 16'h0000;
            writable[a] = 16'h0000;
        end
        model[7'h00] = 16'hEC32;
        writable[7'h01] = 16'h0033;
        for (int a = 7'h08; a <= 7'h0B; a++)
            writable[a] = 16'hFFFF;
        model[7'h0C] = 16'h4000;
        writable[7'h0C] = 16'hFFFF;
        model[7'h0D] = 16'h0100;
        writable[7'h0D] = 16'hFFFF;
        model[7'h0E] = 16'h0190;
        writable[7'h0E] = 16'hFFFF;
        model[7'h0F] = 16'h0060;
        writable[7'h0F] = 16'h00FF;
        model[7'h10] = 16'h07D0;
        writable[7'h10] = 16'h07FF;
        model[7'h11] = 16'h0190;
        writable[7'h11] = 16'h01FF;
        model[7'h12] = 16'h0010;
        writable[7'h12] = 16'hFFFF;
        model[7'h13] = 16'h0001;
        writable[7'h13] = 16'h000F;
        model[7'h14] = 16'h0001;
        writable[7'h14] = 16'h0001;
        model[7'h15] = 16'h0A00;
        writable[7'h15] = 16'hFFFF;
        model[7'h16] = 16'h0100;
        writable[7'h16] = 16'hFFFF;
        for (int a = 7'h20; a <= 7'h3F; a++)
            writable[a] = 16'h00FF;
        done_flag = 1'b0;
        irq_flags = 2'b00;
        if (wrong_expectation)
            model[7'h0D] = 16'h0101;
    endtask

    function automatic [15:0] expected_read(input [6:0] address);
        case (address)
            7'h03:   expected_read = {11'd0, bist_pending, irq_flags[1], bist_fail, done_flag, bist_busy};
            7'h04:   expected_read = {14'd0, irq_flags};
            7'h05:   expected_read = frame_cycles;
            7'h06:   expected_read = {4'd0, bist_map};
            default: expected_read = model[address];
        endcase
    endfunction

    task automatic check_outputs();
        reg [255:0] slot_map_expected;
        for (int c = 0; c < 32; c++)
            slot_map_expected[8*c +: 8] = model[7'h20 + c][7:0];
        if (ch_enable !== {model[7'h09], model[7'h08]} || law !== {model[7'h0B], model[7'h0A]} ||
            mu !== model[7'h0C] || delta !== model[7'h0D] || power_floor !== model[7'h0E] ||
            dt_threshold !== model[7'h0F][7:0] || holdoff !== model[7'h10][10:0] ||
            recovery !== model[7'h11][8:0] || sx_floor !== model[7'h12] || gain_floor !== model[7'h13][3:0] ||
            alc_enable !== model[7'h14][0] || alc_target !== model[7'h15] || alc_noise !== model[7'h16] ||
            slot_map !== slot_map_expected || tdm_soft_reset !== model[7'h01][0] ||
            core_soft_reset !== model[7'h01][1])
            fail("register outputs differ from the register model");
    endtask

    // spi master, mode 0, 20 MHz
    real edge_time [1:32];
    int  edge_count = 0;
    bit  transfer_abort = 1'b0;

    always @(posedge spi_sclk) begin
        edge_count++;
        if (edge_count <= 32)
            edge_time[edge_count] = $realtime;
    end

    task automatic transfer(input int bits, input int stop_after, input [31:0] mosi_word, output [31:0] miso_word);
        miso_word = 32'd0;
        edge_count = 0;
        spi_cs_n = 1'b0;
        for (int i = 0; i < bits && i < stop_after; i++) begin
            spi_mosi = mosi_word[bits - 1 - i];
            #(SPI_HALF);
            miso_word = {miso_word[30:0], spi_miso};
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        #100;
        transfers++;
    endtask

    task automatic spi_write(input [6:0] address, input [15:0] data);
        reg [31:0] unused;
        transfer(24, 24, {8'd0, 1'b0, address, data}, unused);
        if (writable[address] != 16'h0000)
            model[address] = data & writable[address];
    endtask

    task automatic spi_read(input [6:0] address, output [15:0] data);
        reg [31:0] miso_word;
        transfer(32, 32, {1'b1, address, 8'h00, 16'h0000}, miso_word);
        if (miso_word[31:16] !== 16'h0000)
            fail($sformatf("miso %h during the address and dummy bytes", miso_word[31:16]));
        data = miso_word[15:0];
    endtask

    task automatic read_check(input [6:0] address);
        reg [15:0] data;
        spi_read(address, data);
        if (data !== expected_read(address))
            fail($sformatf("read %02h gave %04h, expected %04h", address, data, expected_read(address)));
    endtask

    // miso is driven only while spi_cs_n is low, and changes only on a falling edge
    always @(spi_cs_n or spi_miso_en) begin
        #0;
        if (spi_miso_en !== ~spi_cs_n)
            fail("spi_miso_en does not follow spi_cs_n");
    end

    real sclk_fall_time = 0.0;

    always @(negedge spi_sclk)
        sclk_fall_time = $realtime;

    always @(spi_miso) begin
        if (spi_cs_n === 1'b0 && $realtime - sclk_fall_time > 1.0)
            fail("spi_miso changed away from a falling edge");
    end

    // write latency from the 24th rising edge
    real latency_max = 0.0;
    reg [15:0] mu_before;

    task automatic timed_write(input [6:0] address, input [15:0] data);
        real seen;
        mu_before = mu;
        seen = -1.0;
        edge_count = 0;
        fork
            spi_write(address, data);
            begin
                wait (edge_count == 24);
                while (mu === mu_before && $realtime < edge_time[24] + 20.0 * CLK_CLOCK)
                    #0.1;
                if (mu !== mu_before)
                    seen = $realtime - edge_time[24];
            end
        join
        if (seen < 0.0 || seen > 8.0 * CLK_CLOCK)
            fail($sformatf("write of %04h applied %0.1f ns after the 24th edge", data, seen));
        if (seen > latency_max)
            latency_max = seen;
    endtask

    // bist_request pulses
    int request_pulses = 0;
    int request_width = 0;
    bit reset_applied = 1'b0;

    always @(posedge clk) begin
        if (reset_applied && ^{irq, bist_request, tdm_soft_reset, core_soft_reset} === 1'bx)
            fail("control output unknown");
        if (bist_request) begin
            request_width++;
            if (request_width == 1)
                request_pulses++;
            else
                fail("bist_request longer than one cycle");
        end else begin
            request_width = 0;
        end
    end

    task automatic core_pulse(input int which);
        @(posedge clk);
        #1;
        if (which == 0)
            bist_done = 1'b1;
        else
            frame_overrun = 1'b1;
        @(posedge clk);
        #1;
        bist_done = 1'b0;
        frame_overrun = 1'b0;
        irq_flags[which] = 1'b1;
        if (which == 0)
            done_flag = 1'b1;
    endtask

    task automatic check_irq();
        bit expected;
        repeat (3) @(posedge clk);
        expected = (irq_flags[0] & model[7'h01][4]) | (irq_flags[1] & model[7'h01][5]);
        if (irq !== expected)
            fail($sformatf("irq %b, expected %b", irq, expected));
    endtask

    initial begin
        reg [15:0] data;
        reg [31:0] miso_word;
        int        pulses;

        if ($test$plusargs("wrong"))
            wrong_expectation = 1'b1;
        reset_model();

        // reset from the pad, first transfer 100 ns after it rises
        // asserted after the reset synchroniser has come out of its start
        // state, so that a two-state simulator also sees a falling reset edge
        #50;
        pad_rst_n = 1'b0;
        reset_applied = 1'b1;
        #500;
        pad_rst_n = 1'b1;
        #100;
        read_check(7'h00);
        check_outputs();

        // reset values of every address, listed or not
        for (int a = 0; a < 128; a++)
            read_check(a);

        // write and read back every writable register
        for (int a = 0; a < 128; a++) begin
            if (writable[a] != 16'h0000 && a != 7'h01) begin
                spi_write(a, 16'hA5C3 ^ (a * 16'h0111));
                read_check(a);
            end
        end
        check_outputs();

        // a read right after a write of the same address returns the new value
        for (int i = 0; i < 8; i++) begin
            spi_write(7'h0C, 16'h1357 + i * 16'h2468);
            read_check(7'h0C);
        end
        for (int c = 0; c < 32; c += 7) begin
            spi_write(7'h20 + c, 16'hFF00 | (c * 5));
            read_check(7'h20 + c);
        end

        // write latency
        for (int i = 0; i < 16; i++)
            timed_write(7'h0C, 16'h0F0F + i * 16'h1001);
        check_outputs();

        // transfers cut short write nothing, and the next one is whole
        transfer(24, 23, {8'd0, 1'b0, 7'h0C, 16'hDEAD}, miso_word);
        transfer(24, 9, {8'd0, 1'b0, 7'h0D, 16'hBEEF}, miso_word);
        transfer(24, 3, {8'd0, 1'b0, 7'h0E, 16'hBEEF}, miso_word);
        check_outputs();
        read_check(7'h0C);
        transfer(32, 12, {1'b1, 7'h0C, 24'd0}, miso_word);
        spi_write(7'h0D, 16'h2222);
        read_check(7'h0D);
        check_outputs();

        // read-only and unlisted addresses ignore writes
        spi_write(7'h00, 16'h1111);
        spi_write(7'h03, 16'h001F);
        spi_write(7'h05, 16'h1234);
        spi_write(7'h07, 16'h5555);
        spi_write(7'h17, 16'h5555);
        spi_write(7'h40, 16'h5555);
        read_check(7'h00);
        read_check(7'h07);
        read_check(7'h17);
        read_check(7'h40);
        check_outputs();

        // live status inputs, sampled after the address byte
        frame_cycles = 16'd4711;
        bist_map = 12'hA53;
        bist_busy = 1'b1;
        bist_fail = 1'b1;
        bist_pending = 1'b1;
        read_check(7'h03);
        read_check(7'h05);
        read_check(7'h06);
        edge_count = 0;
        fork
            spi_read(7'h05, data);
            begin
                wait (edge_count == 8);
                #150;
                frame_cycles = 16'd9999;
            end
        join
        if (data !== 16'd4711)
            fail($sformatf("frame_cycles read %0d, expected the value at the address byte", data));
        bist_busy = 1'b0;
        bist_fail = 1'b0;
        bist_pending = 1'b0;

        // bist start
        pulses = request_pulses;
        spi_write(7'h02, 16'h0000);
        spi_write(7'h02, 16'hFFFE);
        read_check(7'h02);
        if (request_pulses != pulses)
            fail("bist_request without bit 0");
        spi_write(7'h02, 16'h0001);
        if (request_pulses != pulses + 1)
            fail("no bist_request after BIST_START");

        // interrupts and the done flag
        check_irq();
        core_pulse(0);
        read_check(7'h03);
        read_check(7'h04);
        check_irq();
        spi_write(7'h01, 16'h0010);
        check_irq();
        core_pulse(1);
        read_check(7'h04);
        check_irq();
        spi_write(7'h01, 16'h0030);
        check_irq();
        spi_write(7'h04, 16'h0001);
        irq_flags[0] = 1'b0;
        read_check(7'h04);
        read_check(7'h03);
        check_irq();
        spi_write(7'h04, 16'h0002);
        irq_flags[1] = 1'b0;
        read_check(7'h04);
        check_irq();
        spi_write(7'h02, 16'h0001);
        done_flag = 1'b0;
        read_check(7'h03);

        // soft reset bits
        spi_write(7'h01, 16'h0003);
        check_outputs();
        read_check(7'h01);
        spi_write(7'h01, 16'h0000);
        check_outputs();

        // pad reset in the middle of a write, then an access 100 ns after it
        edge_count = 0;
        fork
            spi_write(7'h0E, 16'h7777);
            begin
                wait (edge_count == 12);
                pad_rst_n = 1'b0;
                #500;
                pad_rst_n = 1'b1;
            end
        join
        wait (pad_rst_n);
        reset_model();
        #100;
        read_check(7'h0E);
        check_outputs();
        spi_write(7'h0E, 16'h0042);
        read_check(7'h0E);
        check_outputs();

        $display("transfers %0d, longest write latency %0.1f ns (%0.1f core cycles)", transfers, latency_max,
                 latency_max / CLK_CLOCK);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
