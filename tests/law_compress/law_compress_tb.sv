`timescale 1ns/1ps

module law_compress_tb;

    reg  [15:0] sample = 16'd0;
    reg         law = 1'b0;
    wire [7:0]  code;

`ifdef GATE
    // The whole chip with its clocks stopped. The boundary registers' outputs are forced and the compressor is read
    // at the D pins of sout_code, so no clock edge is needed.
    localparam [1:0] SWEEP = 2'd1;

    reg  [4:0]  channel = 5'd0;
    reg  [1:0]  state = 2'd0;
    wire        tdm_sout;
    wire        tdm_rout;
    wire        spi_miso;
    wire        irq;
    wire        bist_fail;
    wire [3:0]  scan_out;

    musselshell dut (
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
        .clk       (1'b0),
        .rst_n     (1'b1),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    `include "boundary.svh"
`else
    ec_law_compress dut (
        .linear (sample),
        .law    (law),
        .code   (code)
    );
`endif

    // Release 1.2 took the negation of x >>> 2 for a negative mu-law value. +old_rule compares with that rule, so
    // that a netlist of that release shows whether the harness reads the right pins.
    bit old_rule;

    // g.711 reference encoder, 16-bit scaling
    function automatic [7:0] ulaw_reference(input [15:0] linear);
        int value;
        int magnitude;
        int segment;
        value = $signed(linear);
        if (value >= 0)
            magnitude = value >>> 2;
        else if (old_rule)
            magnitude = -(value >>> 2);
        else
            magnitude = ~value >>> 2;
        magnitude = magnitude + 33;
        if (magnitude > 'h1fff)
            magnitude = 'h1fff;
        segment = 0;
        while (magnitude >= (64 << segment))
            segment++;
        return {value >= 0, ~3'(segment), ~4'(magnitude >> (segment + 1))};
    endfunction

    function automatic [7:0] alaw_reference(input [15:0] linear);
        int value;
        int magnitude;
        int segment;
        value = $signed(linear);
        magnitude = ((value < 0) ? ~value : value) >>> 3;
        segment = 0;
        while (magnitude >= (32 << segment))
            segment++;
        magnitude = magnitude >> ((segment == 0) ? 1 : segment);
        return {value >= 0, 3'(segment), 4'(magnitude)} ^ 8'h55;
    endfunction

    function automatic [7:0] reference(input bit a_law, input [15:0] linear);
        return a_law ? alaw_reference(linear) : ulaw_reference(linear);
    endfunction

    // worked values of the specification, mu-law
    localparam int WORKED = 7;
    int        worked_sample [0:WORKED-1];
    bit [7:0]  worked_code [0:WORKED-1];

    initial begin
        worked_sample[0] = -32768;
        worked_code[0] = 8'h00;
        worked_sample[1] = -7291;
        worked_code[1] = 8'h23;
        worked_sample[2] = -5;
        worked_code[2] = 8'h7e;
        worked_sample[3] = -1;
        worked_code[3] = 8'h7f;
        worked_sample[4] = 0;
        worked_code[4] = 8'hff;
        worked_sample[5] = 1000;
        worked_code[5] = 8'hce;
        worked_sample[6] = 32767;
        worked_code[6] = 8'h80;
    end

    int errors = 0;

    task automatic apply(input bit a_law, input int value, input int index);
        sample = 16'(value);
        law = a_law;
`ifdef GATE
        channel = 5'(index);
        state = 2'(index % 3);
        if (state == SWEEP)
            state = 2'd3;
        drive();
`endif
        #1;
    endtask

    initial begin : main
        string name;
        int    differ;
        int    first;
        bit [7:0] first_code;
        int    index;

        old_rule = $test$plusargs("old_rule");
        #1;
        if (old_rule)
            $display("reference: mu-law magnitude of a negative value -(x >>> 2), the rule of release 1.2");

        // worked values, against the reference and the compressor
        if (!old_rule)
            for (int k = 0; k < WORKED; k++) begin
                apply(1'b0, worked_sample[k], k);
                if (ulaw_reference(16'(worked_sample[k])) !== worked_code[k]) begin
                    $display("FAIL: the reference gives 0x%h for mu-law worked value %0d, specified 0x%h",
                             ulaw_reference(16'(worked_sample[k])), worked_sample[k], worked_code[k]);
                    errors++;
                end
                if (code !== worked_code[k]) begin
                    $display("FAIL: mu-law worked value %0d gives 0x%h against 0x%h", worked_sample[k], code,
                             worked_code[k]);
                    errors++;
                end
            end

        // every input of both laws
        index = 0;
        for (int a_law = 0; a_law < 2; a_law++) begin
            name = a_law ? "A-law" : "mu-law";
            differ = 0;
            for (int value = -32768; value < 32768; value++) begin
                apply(a_law[0], value, index);
                index++;
                if (code !== reference(a_law[0], 16'(value))) begin
                    if (differ == 0) begin
                        first = value;
                        first_code = code;
                    end
                    differ++;
                end
            end
            if (differ == 0) begin
                $display("%s: 65536 inputs, none differ", name);
            end else begin
                $display("FAIL: %s %0d of 65536 inputs differ, first %0d gives 0x%h against 0x%h", name, differ,
                         first, first_code, reference(a_law[0], 16'(first)));
                errors += differ;
            end
        end

        if (errors == 0)
            $display("law compression: PASS");
        else
            $display("law compression: FAIL");
        $finish;
    end

endmodule
