`timescale 1ns/1ps

module ec_suppressor_tb;

    localparam FRAMES = 48;
    localparam FB_SYN_SHIFT = 13;
    localparam SWEEP = 33;
    // loud phase: channels 3 and 10 play pattern A, 12 and 21 pattern B, 25 and 30 pattern C, 7 and 16 pattern D
    localparam LOUD_FRAMES = 48;
    localparam [31:0] LOUD_SET = 32'h4221_1488;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         test_mode = 1'b0;
    reg         res_valid = 1'b0;
    reg  [4:0]  res_channel = 5'd0;
    reg  [15:0] res_e = 16'd0;
    reg  [15:0] res_x = 16'd0;
    reg         res_adapt = 1'b0;
    reg         res_fresh = 1'b0;
    reg  [8:0]  frame_count = 9'd0;
    reg         dt_read = 1'b0;
    reg  [4:0]  dt_channel = 5'd0;
    wire [63:0] dt_gain;
    reg  [15:0] sx_floor = 16'd16;
    reg  [3:0]  gain_floor = 4'd1;
    reg         alc_enable = 1'b1;
    reg  [15:0] alc_target = 16'h0a00;
    reg  [15:0] alc_noise = 16'h0100;
    wire        out_valid;
    wire [4:0]  out_channel;
    wire [15:0] out_sample;
    wire        sup_idle;
    reg         bist_n_en = 1'b0;
    reg         bist_n_men = 1'b0;
    reg         bist_n_wen = 1'b0;
    reg         bist_n_ren = 1'b0;
    reg  [9:0]  bist_n_addr = 10'd0;
    reg         bist_n_data = 1'b0;
    reg         bist_n_check = 1'b0;
    reg         bist_n_expect = 1'b0;
    wire [1:0]  bist_n_mismatch;

    always #4.8075 clk = ~clk;

    ec_suppressor dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .res_valid       (res_valid),
        .res_channel     (res_channel),
        .res_e           (res_e),
        .res_x           (res_x),
        .res_adapt       (res_adapt),
        .res_fresh       (res_fresh),
        .frame_count     (frame_count),
        .dt_read         (dt_read),
        .dt_channel      (dt_channel),
        .dt_gain         (dt_gain),
        .sx_floor        (sx_floor),
        .gain_floor      (gain_floor),
        .alc_enable      (alc_enable),
        .alc_target      (alc_target),
        .alc_noise       (alc_noise),
        .out_valid       (out_valid),
        .out_channel     (out_channel),
        .out_sample      (out_sample),
        .sup_idle        (sup_idle),
        .bist_n_en       (bist_n_en),
        .bist_n_men      (bist_n_men),
        .bist_n_wen      (bist_n_wen),
        .bist_n_ren      (bist_n_ren),
        .bist_n_addr     (bist_n_addr),
        .bist_n_data     (bist_n_data),
        .bist_n_check    (bist_n_check),
        .bist_n_expect   (bist_n_expect),
        .bist_n_mismatch (bist_n_mismatch)
    );

    // table and compressor under test
    reg  [8:0]  table_index = 9'h1ff;
    wire [15:0] table_value;
    reg  [15:0] law_linear = 16'd0;
    reg         law_select = 1'b0;
    wire [7:0]  law_code;

    ec_fb_coef u_table (
        .index (table_index),
        .coef  (table_value)
    );

    ec_law_compress u_compress (
        .linear (law_linear),
        .law    (law_select),
        .code   (law_code)
    );

    integer errors = 0;
    integer checks = 0;
    integer dt_checks = 0;
    integer dt_contended = 0;
    bit     wrong_reference = 1'b0;
    bit     quiet_patterns = 1'b0;
    bit     loud_phase = 1'b0;
    reg [15:0] loud_pattern [0:191];
    // reference values past a limit of the suppressor's saturating steps, by step and limit (even: above 32767,
    // odd: below -32768): analysis of e, analysis of x, synthesis, overlap-add
    longint saturated [0:7];

    // reference state
    longint coef_table [0:15][0:31];
    longint ref_eb [0:31][0:31];
    longint ref_xb [0:31][0:31];
    longint ref_o [0:31][0:31];
    longint ref_q [0:31][0:7];
    longint ref_se [0:31][0:15];
    longint ref_sx [0:31][0:15];
    longint ref_c [0:31][0:15];
    reg [63:0] ref_gain [0:31];
    longint ref_level [0:31];
    longint ref_gq [0:31];
    bit     initialised [0:31];
    bit     expected_valid [0:31];
    longint expected [0:31];

    function automatic longint sat16(input longint value);
        if (value > 32767)
            return 32767;
        if (value < -32768)
            return -32768;
        return value;
    endfunction

    function automatic longint sat_step(input longint value, input int index);
        if (value > 32767)
            saturated[2 * index]++;
        if (value < -32768)
            saturated[2 * index + 1]++;
        return sat16(value);
    endfunction

    function automatic longint signed16(input [15:0] value);
        return longint'($signed(value));
    endfunction

    // floor shift, independent of the simulator's signedness rules
    function automatic longint floor_shift(input longint value, input int amount);
        if (value >= 0)
            return value >> amount;
        return -(((-value) - 1) >> amount) - 1;
    endfunction

    // linear2alaw and linear2ulaw, searched segment by segment
    function automatic [7:0] reference_compress(input longint linear, input bit alaw);
        longint value;
        longint mask;
        longint segment;
        longint code;
        longint ends [0:7];
        if (alaw) begin
            ends = '{'h1f, 'h3f, 'h7f, 'hff, 'h1ff, 'h3ff, 'h7ff, 'hfff};
            value = linear >>> 3;
            if (value >= 0) begin
                mask = 'hd5;
            end else begin
                mask = 'h55;
                value = -value - 1;
            end
            segment = 8;
            for (int s = 7; s >= 0; s--)
                if (value <= ends[s])
                    segment = s;
            if (segment >= 8)
                return 8'(('h7f ^ mask));
            code = segment << 4;
            if (segment < 2)
                code = code | ((value >> 1) & 'hf);
            else
                code = code | ((value >> segment) & 'hf);
            return 8'(code ^ mask);
        end
        ends = '{'h3f, 'h7f, 'hff, 'h1ff, 'h3ff, 'h7ff, 'hfff, 'h1fff};
        value = linear >>> 2;
        if (value < 0) begin
            value = -value - 1;
            mask = 'h7f;
        end else begin
            mask = 'hff;
        end
        if (value > 8159)
            value = 8159;
        value = value + 33;
        segment = 8;
        for (int s = 7; s >= 0; s--)
            if (value <= ends[s])
                segment = s;
        if (segment >= 8)
            return 8'(('h7f ^ mask));
        code = (segment << 4) | ((value >> (segment + 1)) & 'hf);
        return 8'(code ^ mask);
    endfunction

    // one sample of one channel through the specification's formulas
    task automatic reference_sample(input int c, input longint e, input longint x, input bit adapt, input bit fresh,
                                    input int fc, output longint out);
        longint sum_e;
        longint sum_x;
        longint ue;
        longint ux;
        longint pe;
        longint px;
        longint r;
        longint ee;
        longint g;
        longint gain;
        longint weighted [0:15];
        longint v;
        longint y;
        longint magnitude;
        longint lvl;
        int     slot;
        if (fresh) begin
            for (int m = 0; m < 32; m++) begin
                ref_eb[c][m] = 0;
                ref_xb[c][m] = 0;
                ref_o[c][m] = 0;
            end
            for (int m = 0; m < 8; m++)
                ref_q[c][m] = 0;
            for (int k = 0; k < 16; k++) begin
                ref_se[c][k] = 0;
                ref_sx[c][k] = 0;
                ref_c[c][k] = 32767;
            end
            ref_gain[c] = 64'd0;
            ref_level[c] = 0;
            ref_gq[c] = 4096;
        end
        ref_eb[c][fc % 32] = e;
        ref_xb[c][fc % 32] = x;

        if (fc % 8 == c % 8) begin
            for (int k = 0; k < 16; k++) begin
                sum_e = 0;
                sum_x = 0;
                for (int m = 0; m < 32; m++) begin
                    slot = (fc - 31 + m + 512) % 32;
                    sum_e += coef_table[k][m] * ref_eb[c][slot];
                    sum_x += coef_table[k][m] * ref_xb[c][slot];
                end
                ue = sat_step(floor_shift(sum_e + (1 << 14), 15), 0);
                ux = sat_step(floor_shift(sum_x + (1 << 14), 15), 1);
                pe = floor_shift(ue * ue, 15);
                px = floor_shift(ux * ux, 15);
                if (pe > 65535)
                    pe = 65535;
                if (px > 65535)
                    px = 65535;
                ref_se[c][k] += floor_shift(pe - ref_se[c][k], 2);
                ref_sx[c][k] += floor_shift(px - ref_sx[c][k], 2);
                if (adapt && ref_sx[c][k] >= sx_floor) begin
                    if (ref_sx[c][k] == 0)
                        r = 32767;
                    else
                        r = (ref_se[c][k] * 32768) / ref_sx[c][k];
                    if (r > 32767)
                        r = 32767;
                    if (wrong_reference)
                        ref_c[c][k] += floor_shift(r - ref_c[c][k], 2);
                    else
                        ref_c[c][k] += floor_shift(r - ref_c[c][k], 3);
                end
                ee = floor_shift(ref_c[c][k] * ref_sx[c][k], 15);
                if (ref_se[c][k] <= ee)
                    g = 0;
                else
                    g = ((ref_se[c][k] - ee) * 32768) / ref_se[c][k];
                gain = floor_shift(g, 11);
                if (gain < gain_floor)
                    gain = gain_floor;
                if (gain > 15)
                    gain = 15;
                ref_gain[c][4 * k +: 4] = 4'(gain);
                weighted[k] = floor_shift(ue * (gain + 1), 4);
            end
            for (int m = 0; m < 32; m++) begin
                v = 0;
                for (int k = 0; k < 16; k++)
                    v += coef_table[k][m] * weighted[k];
                v = sat_step(floor_shift(v + (1 << (FB_SYN_SHIFT - 1)), FB_SYN_SHIFT), 2);
                ref_o[c][m] = sat_step(ref_o[c][m] + v, 3);
            end
            for (int m = 0; m < 8; m++)
                ref_q[c][m] = ref_o[c][m];
            for (int m = 0; m < 24; m++)
                ref_o[c][m] = ref_o[c][m + 8];
            for (int m = 24; m < 32; m++)
                ref_o[c][m] = 0;
        end

        y = ref_q[c][(fc - c + 512) % 8];
        if (alc_enable)
            out = sat16(floor_shift(y * ref_gq[c], 12));
        else
            out = y;
        magnitude = (y < 0) ? -y : y;
        if (magnitude > 32767)
            magnitude = 32767;
        ref_level[c] += floor_shift(magnitude - ref_level[c], 5);
        if (alc_enable && ref_level[c] >= alc_noise) begin
            lvl = floor_shift(ref_level[c] * ref_gq[c], 12);
            if (lvl > 65535)
                lvl = 65535;
            if (lvl > alc_target + (alc_target >> 3))
                ref_gq[c] -= floor_shift(ref_gq[c], 7);
            else if (lvl < alc_target - (alc_target >> 3))
                ref_gq[c] += floor_shift(ref_gq[c], 8) + 1;
            if (ref_gq[c] < 1024)
                ref_gq[c] = 1024;
            if (ref_gq[c] > 12288)
                ref_gq[c] = 12288;
        end
    endtask

    // stimulus: tone plus noise on the reference, an echo of it plus near-end bursts on the residual
    longint phase [0:31];
    longint amplitude [0:31];

    function automatic longint noise(input longint span);
        return longint'($urandom_range(2 * span)) - span;
    endfunction

    task automatic make_sample(input int c, input int frame, output longint e, output longint x);
        longint tone;
        phase[c] += 700 + 97 * c;
        tone = ((phase[c] % 4096) < 2048) ? (phase[c] % 2048) - 1024 : 1024 - (phase[c] % 2048);
        x = sat16((tone * amplitude[c]) / 1024 + noise(amplitude[c] / 8 + 1));
        e = sat16(x / (2 + c % 5) + noise(64));
        if ((frame / 6 + c) % 5 == 0)
            e = sat16(e + noise(12000));
        if ($urandom_range(40) == 0)
            x = ($urandom_range(1) != 0) ? 32767 : -32768;
    endtask

    // loud phase: the periods of tests/cases/suppressor_saturation, aligned so that each block of channel c ends on
    // sample 7 of a period of eight; pattern B is pattern A negated (-v - 1), and +quiet_patterns halves every value
    task automatic make_loud_sample(input int c, input int fc, output longint e, output longint x);
        int     index;
        int     base;
        longint sign;
        index = (fc - c + 7 + 512) % 32;
        base = (c == 25 || c == 30) ? 64 : (c == 7 || c == 16) ? 128 : 0;
        sign = (c == 12 || c == 21) ? -1 : 1;
        e = sign * signed16(loud_pattern[base + index]);
        x = sign * signed16(loud_pattern[base + 32 + index]);
        if (sign < 0) begin
            e = e - 1;
            x = x - 1;
        end
        if (quiet_patterns) begin
            e = floor_shift(e, 1);
            x = floor_shift(x, 1);
        end
    endtask

    // output and double-talk checks
    reg       dt_pending_1 = 1'b0;
    reg       dt_pending_2 = 1'b0;
    reg [4:0] dt_channel_1;
    reg [4:0] dt_channel_2;
    bit       dt_skip [0:31];
    longint   cycle = 0;
    longint   last_output_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (out_valid) begin
            last_output_cycle <= cycle;
            if (!expected_valid[out_channel]) begin
                $display("ERROR cycle %0d: output for channel %0d that has no sample", cycle, out_channel);
                errors++;
            end else if (signed16(out_sample) != expected[out_channel]) begin
                if (errors < 20)
                    $display("ERROR frame %0d channel %0d: out_sample %0d, reference %0d", frame_count, out_channel,
                             signed16(out_sample), expected[out_channel]);
                errors++;
            end
            checks++;
            expected_valid[out_channel] = 1'b0;
        end
        if (dt_read && dut.syn_request)
            dt_contended++;
        dt_pending_1 <= dt_read;
        dt_channel_1 <= dt_channel;
        dt_pending_2 <= dt_pending_1;
        dt_channel_2 <= dt_channel_1;
        if (dt_pending_2 && !dt_skip[dt_channel_2]) begin
            if (dt_gain !== ref_gain[dt_channel_2]) begin
                $display("ERROR frame %0d channel %0d: dt_gain %h, reference %h", frame_count, dt_channel_2, dt_gain,
                         ref_gain[dt_channel_2]);
                errors++;
            end
            dt_checks++;
        end
    end

    // bist compare of ana and syn
    task automatic bist_cycle(input bit men, input bit wen, input bit ren, input [9:0] addr, input bit data,
                              input bit check, input bit expect_bit);
        bist_n_men <= men;
        bist_n_wen <= wen;
        bist_n_ren <= ren;
        bist_n_addr <= addr;
        bist_n_data <= data;
        bist_n_check <= check;
        bist_n_expect <= expect_bit;
        @(negedge clk);
    endtask

    task automatic bist_test;
        bist_n_en <= 1'b1;
        repeat (3) @(negedge clk);
        bist_cycle(1, 1, 0, 10'd5, 1, 0, 0);
        bist_cycle(1, 1, 0, 10'd6, 0, 0, 0);
        bist_cycle(1, 0, 1, 10'd5, 0, 0, 0);
        bist_cycle(1, 0, 1, 10'd6, 0, 0, 0);
        bist_cycle(0, 0, 0, 10'd0, 0, 1, 1);
        if (bist_n_mismatch !== 2'b00) begin
            $display("ERROR bist: mismatch %b on a good compare", bist_n_mismatch);
            errors++;
        end
        bist_cycle(0, 0, 0, 10'd0, 0, 1, 1);
        if (bist_n_mismatch !== 2'b11) begin
            $display("ERROR bist: mismatch %b on a bad compare", bist_n_mismatch);
            errors++;
        end
        bist_cycle(0, 0, 0, 10'd0, 0, 0, 0);
        if (bist_n_mismatch !== 2'b00) begin
            $display("ERROR bist: mismatch %b held after the compare", bist_n_mismatch);
            errors++;
        end
        repeat (2) @(negedge clk);
        bist_n_en <= 1'b0;
        repeat (3) @(negedge clk);
    endtask

    // one frame: sweep, turns with the double-talk read in cycle 0, results at the end of each turn
    // stimulus changes on the falling edge, because a gated clock would otherwise race the bench in Verilator
    longint frame_cycles;
    longint tail_cycles;
    longint worst_cycles [0:1];
    longint worst_tail [0:1];

    task automatic run_frame(input int frame, input [31:0] enabled, input [31:0] fresh_set, input int turn,
                             input int load);
        int     order [0:31];
        int     count;
        longint start;
        longint last_result;
        longint e;
        longint x;
        longint out;
        bit     adapt;
        bit     fresh;
        count = 0;
        for (int c = 0; c < 32; c++)
            if (enabled[c]) begin
                order[count] = c;
                count++;
            end
        sx_floor <= ($urandom_range(7) == 0) ? 16'd0 : 16'(16 + $urandom_range(64));
        gain_floor <= 4'($urandom_range(3));
        alc_enable <= ($urandom_range(5) != 0);
        alc_noise <= 16'(128 + $urandom_range(512));
        if (loud_phase)
            gain_floor <= 4'd0;
        @(negedge clk);
        start = cycle;
        repeat (SWEEP) @(negedge clk);
        for (int n = 0; n <= count; n++) begin
            for (int t = 0; t < turn; t++) begin
                dt_read <= (t == 0) && (n < count);
                if (t == 0 && n < count) begin
                    dt_channel <= 5'(order[n]);
                    dt_skip[order[n]] = fresh_set[order[n]] || !initialised[order[n]];
                end
                res_valid <= 1'b0;
                if (n > 0 && t == 4 + (frame * 7 + n * 3) % 11) begin
                    fresh = fresh_set[order[n - 1]] || !initialised[order[n - 1]];
                    if (loud_phase) begin
                        adapt = 1'b0;
                        make_loud_sample(order[n - 1], frame_count, e, x);
                    end else begin
                        adapt = ($urandom_range(3) != 0);
                        make_sample(order[n - 1], frame, e, x);
                    end
                    if (expected_valid[order[n - 1]]) begin
                        $display("ERROR frame %0d: channel %0d has two samples in flight", frame, order[n - 1]);
                        errors++;
                    end
                    reference_sample(order[n - 1], e, x, adapt, fresh, frame_count, out);
                    expected[order[n - 1]] = out;
                    expected_valid[order[n - 1]] = 1'b1;
                    initialised[order[n - 1]] = 1'b1;
                    res_valid <= 1'b1;
                    res_channel <= 5'(order[n - 1]);
                    res_e <= 16'(e);
                    res_x <= 16'(x);
                    res_adapt <= adapt;
                    res_fresh <= fresh;
                    last_result = cycle;
                end
                @(negedge clk);
                if (n == count && t > 20 && n > 0)
                    break;
            end
        end
        dt_read <= 1'b0;
        res_valid <= 1'b0;
        while (!sup_idle || out_valid) begin
            @(negedge clk);
            if (cycle - start > 20000) begin
                $display("ERROR frame %0d: suppressor still busy after 20000 cycles", frame);
                errors++;
                $finish;
            end
        end
        @(negedge clk);
        for (int c = 0; c < 32; c++)
            if (expected_valid[c]) begin
                $display("ERROR frame %0d: no output for channel %0d", frame, c);
                errors++;
                expected_valid[c] = 1'b0;
            end
        frame_cycles = last_output_cycle - start + 1;
        tail_cycles = last_output_cycle - last_result;
        if (load >= 0) begin
            if (frame_cycles > worst_cycles[load])
                worst_cycles[load] = frame_cycles;
            if (tail_cycles > worst_tail[load])
                worst_tail[load] = tail_cycles;
        end
        $display("frame %0d fc %0d channels %0d turn %0d: last output at cycle %0d, %0d cycles after the last result",
                 frame, frame_count, count, turn, frame_cycles, tail_cycles);
        repeat (10) @(negedge clk);
        frame_count <= frame_count + 9'd1;
    endtask

    initial begin : main
        reg [31:0] subset;
        reg [31:0] fresh_set;
        int        law_errors;
        string     step_name;
        wrong_reference = $test$plusargs("wrong_reference");
        quiet_patterns = $test$plusargs("quiet_patterns");
        for (int i = 0; i < 8; i++)
            saturated[i] = 0;
        $readmemh("tests/cases/suppressor_saturation/patterns.hex", loud_pattern);
        for (int i = 0; i < 192; i++)
            if ($isunknown(loud_pattern[i])) begin
                $display("ERROR loud pattern word %0d not read", i);
                errors++;
            end
        worst_cycles = '{0, 0};
        worst_tail = '{0, 0};
        for (int c = 0; c < 32; c++) begin
            phase[c] = 311 * c;
            amplitude[c] = 300 + 1100 * c;
            initialised[c] = 1'b0;
            expected_valid[c] = 1'b0;
            dt_skip[c] = 1'b1;
            ref_gain[c] = 64'd0;
        end

        // table
        for (int k = 0; k < 16; k++)
            for (int m = 0; m < 32; m++) begin
                table_index = 9'(k * 32 + m);
                #1;
                coef_table[k][m] = signed16(table_value);
            end

        // compressor against the segment search, every input of both laws
        law_errors = 0;
        for (int law = 0; law < 2; law++)
            for (int value = -32768; value < 32768; value++) begin
                law_linear = 16'(value);
                law_select = law[0];
                #1;
                if (law_code !== reference_compress(value, law[0]))
                    law_errors++;
            end
        law_linear = 16'd0;
        law_select = 1'b1;
        #1;
        if (law_code !== 8'hd5)
            law_errors++;
        law_select = 1'b0;
        #1;
        if (law_code !== 8'hff)
            law_errors++;
        if (law_errors != 0) begin
            $display("ERROR law compression: %0d codes differ", law_errors);
            errors += law_errors;
        end
        $display("law compression: 131072 inputs compared, %0d differ", law_errors);

        repeat (5) @(negedge clk);
        rst_n <= 1'b1;
        repeat (5) @(negedge clk);
        bist_test();

        frame_count <= 9'd500;
        @(negedge clk);
        subset = 32'h8041_a1af;
        for (int frame = 0; frame < FRAMES; frame++) begin
            fresh_set = 32'd0;
            if (frame == 26)
                fresh_set = 32'h0000_0021;
            if (frame == 37)
                fresh_set = 32'h8001_0000;
            if (frame == 30)
                subset = subset | 32'h0040_4000;
            if (frame >= 16 && frame < 24)
                run_frame(frame, 32'hffff_ffff, fresh_set, 136, 0);
            else if (frame >= 40)
                run_frame(frame, 32'hffff_ffff, fresh_set, 264, 1);
            else
                run_frame(frame, subset, fresh_set, 136, -1);
        end

        // fresh channels with adaptation off and gain floor 0, so that the coupling factor stays at 32767
        loud_phase = 1'b1;
        for (int frame = FRAMES; frame < FRAMES + LOUD_FRAMES; frame++)
            run_frame(frame, LOUD_SET, (frame == FRAMES) ? LOUD_SET : 32'd0, 136, -1);
        $display("saturated: analysis of e %0d above, %0d below; analysis of x %0d above, %0d below", saturated[0],
                 saturated[1], saturated[2], saturated[3]);
        $display("saturated: synthesis %0d above, %0d below; overlap-add %0d above, %0d below", saturated[4],
                 saturated[5], saturated[6], saturated[7]);
        for (int i = 0; i < 8; i++)
            if (saturated[i] == 0) begin
                case (i / 2)
                    0: step_name = "analysis of e";
                    1: step_name = "analysis of x";
                    2: step_name = "synthesis";
                    default: step_name = "overlap-add";
                endcase
                $display("ERROR saturation: %0s never %0s the limit", step_name, i[0] ? "below" : "above");
                errors++;
            end

        $display("checked %0d output samples and %0d double-talk reads, %0d reads met an engine access to syn", checks,
                 dt_checks, dt_contended);
        $display("FIGURE frame_cycles_turn136 %0d", worst_cycles[0]);
        $display("FIGURE tail_cycles_turn136 %0d", worst_tail[0]);
        $display("FIGURE frame_cycles_turn264 %0d", worst_cycles[1]);
        $display("FIGURE tail_cycles_turn264 %0d", worst_tail[1]);
        if (errors == 0 && checks > 0 && dt_checks > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #30ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
