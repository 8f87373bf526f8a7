`timescale 1ns/1ps

module ec_canceller_tb;

    parameter LANES = 4;

    localparam TURN = 512 / LANES + 8;
    localparam FRAMES = 620;
    localparam CHANNELS = 5;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.8075 clk = ~clk;

    reg        turn_start = 1'b0;
    reg [4:0]  turn_channel = 5'd0;
    reg        turn_fresh = 1'b0;
    reg [7:0]  turn_rin = 8'd0;
    reg [7:0]  turn_sin = 8'd0;
    reg        turn_law = 1'b0;
    reg [8:0]  frame_count = 9'd0;
    reg [15:0] turn_mu = 16'h4000;
    reg [15:0] turn_delta = 16'h0100;
    reg [15:0] turn_floor = 16'h0190;
    reg        adapt_valid = 1'b0;
    reg        adapt = 1'b0;

    wire        res_valid;
    wire [4:0]  res_channel;
    wire [15:0] res_e;
    wire [15:0] res_x;
    wire        res_adapt;
    wire        res_fresh;
    wire [31:0] p_active;
    wire        idle;

    reg        bist_s_en = 1'b0;
    reg        bist_s_men = 1'b0;
    reg        bist_s_wen = 1'b0;
    reg        bist_s_ren = 1'b0;
    reg [9:0]  bist_s_addr = 10'd0;
    reg        bist_s_data = 1'b0;
    reg        bist_s_check = 1'b0;
    reg        bist_s_expect = 1'b0;
    wire [5:0] bist_s_mismatch;
    reg        bist_n_en = 1'b0;
    reg        bist_n_men = 1'b0;
    reg        bist_n_wen = 1'b0;
    reg        bist_n_ren = 1'b0;
    reg [9:0]  bist_n_addr = 10'd0;
    reg        bist_n_data = 1'b0;
    reg        bist_n_check = 1'b0;
    reg        bist_n_expect = 1'b0;
    wire [3:0] bist_n_mismatch;

    ec_canceller #(
        .LANES (LANES)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .turn_start      (turn_start),
        .turn_channel    (turn_channel),
        .turn_fresh      (turn_fresh),
        .turn_rin        (turn_rin),
        .turn_sin        (turn_sin),
        .turn_law        (turn_law),
        .frame_count     (frame_count),
        .turn_mu         (turn_mu),
        .turn_delta      (turn_delta),
        .turn_floor      (turn_floor),
        .adapt_valid     (adapt_valid),
        .adapt           (adapt),
        .res_valid       (res_valid),
        .res_channel     (res_channel),
        .res_e           (res_e),
        .res_x           (res_x),
        .res_adapt       (res_adapt),
        .res_fresh       (res_fresh),
        .p_active        (p_active),
        .idle            (idle),
        .bist_s_en       (bist_s_en),
        .bist_s_men      (bist_s_men),
        .bist_s_wen      (bist_s_wen),
        .bist_s_ren      (bist_s_ren),
        .bist_s_addr     (bist_s_addr),
        .bist_s_data     (bist_s_data),
        .bist_s_check    (bist_s_check),
        .bist_s_expect   (bist_s_expect),
        .bist_s_mismatch (bist_s_mismatch),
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

    // run options
    integer wrong_reference = 0;
    integer late_decision = 0;

    integer errors = 0;
    integer compared = 0;

    // G.711 expansion, written from the classic reference decoder
    function automatic integer expand(input integer code, input integer law);
        integer value;
        integer t;
        integer segment;
        begin
            if (law == 1) begin
                value = code ^ 8'h55;
                t = (value & 8'h0f) << 4;
                segment = (value & 8'h70) >> 4;
                if (segment == 0) begin
                    t = t + 8;
                end else if (segment == 1) begin
                    t = t + 16'h108;
                end else begin
                    t = (t + 16'h108) << (segment - 1);
                end
                expand = (value & 8'h80) ? t : -t;
            end else begin
                value = ~code & 8'hff;
                t = (((value & 8'h0f) << 3) + 8'h84) << ((value & 8'h70) >> 4);
                expand = (value & 8'h80) ? (8'h84 - t) : (t - 8'h84);
            end
        end
    endfunction

    // G.711 compression, for the test signals only
    function automatic integer compress(input integer sample, input integer law);
        integer magnitude;
        integer mask;
        integer segment;
        integer code;
        begin
            if (law == 1) begin
                mask = (sample >= 0) ? 8'hd5 : 8'h55;
                magnitude = (sample >= 0) ? sample : -sample - 8;
                if (magnitude < 0) begin
                    magnitude = 0;
                end
                segment = 0;
                while (segment < 8 && magnitude > ((256 << segment) - 1)) begin
                    segment = segment + 1;
                end
                if (segment >= 8) begin
                    code = 8'h7f;
                end else if (segment < 2) begin
                    code = (segment << 4) | ((magnitude >> 4) & 8'h0f);
                end else begin
                    code = (segment << 4) | ((magnitude >> (segment + 3)) & 8'h0f);
                end
                compress = code ^ mask;
            end else begin
                mask = (sample >= 0) ? 8'hff : 8'h7f;
                magnitude = (sample >= 0) ? sample : -sample;
                if (magnitude > 32635) begin
                    magnitude = 32635;
                end
                magnitude = magnitude + 8'h84;
                segment = 0;
                while (segment < 8 && magnitude > ((256 << segment) - 1)) begin
                    segment = segment + 1;
                end
                code = (segment << 4) | ((magnitude >> (segment + 3)) & 8'h0f);
                compress = code ^ mask;
            end
        end
    endfunction

    function automatic integer sat16(input longint value);
        begin
            if (value > 32767) begin
                sat16 = 32767;
            end else if (value < -32768) begin
                sat16 = -32768;
            end else begin
                sat16 = value;
            end
        end
    endfunction

    // arithmetic shift right that floors, independent of the simulator
    function automatic longint floor_shift(input longint value, input integer bits);
        longint divisor;
        begin
            divisor = 1;
            divisor = divisor << bits;
            if (value >= 0) begin
                floor_shift = value / divisor;
            end else begin
                floor_shift = -((-value + divisor - 1) / divisor);
            end
        end
    endfunction

    // reference state of every channel
    integer    coef [0:31][0:511];
    reg [7:0]  history [0:31][0:511];
    longint    power [0:31];
    integer    step [0:31];
    integer    line [0:31][0:511];
    reg        enabled [0:31];

    // expected results, in turn order
    integer expect_channel [0:15];
    integer expect_e [0:15];
    integer expect_x [0:15];
    integer expect_adapt [0:15];
    integer expect_fresh [0:15];
    integer expect_active [0:15];
    integer write_index = 0;
    integer read_index = 0;

    integer taps_moved = 0;
    integer floor_turns = 0;
    integer fresh_turns = 0;
    integer saturated_steps = 0;
    integer negative_steps = 0;

    task automatic reference_turn(input integer channel, input integer fc, input integer rin, input integer sin,
                                  input integer law, input integer fresh, input integer adapt_bit,
                                  input integer mu, input integer delta, input integer floor_value);
        integer codes [0:512];
        integer samples [0:512];
        integer k;
        integer silence;
        integer estimate;
        integer residual;
        integer update_code;
        integer previous;
        longint acc;
        longint wide;
        longint floor_power;
        longint numerator;
        longint denominator;
        longint quotient;
        longint square_new;
        longint square_old;
        begin
            silence = (law == 1) ? 8'hd5 : 8'hff;
            codes[0] = rin;
            for (k = 1; k <= 512; k = k + 1) begin
                codes[k] = fresh ? silence : history[channel][(fc - k) & 511];
            end
            for (k = 0; k <= 512; k = k + 1) begin
                samples[k] = expand(codes[k], law);
            end
            if (fresh) begin
                for (k = 0; k < 512; k = k + 1) begin
                    coef[channel][k] = 0;
                end
                step[channel] = 0;
                power[channel] = 0;
            end

            acc = 0;
            for (k = 0; k < 512; k = k + 1) begin
                wide = coef[channel][k];
                acc = acc + wide * samples[k];
            end
            estimate = sat16(floor_shift(acc + 16384, 15));
            wide = expand(sin, law);
            residual = sat16(wide - estimate);

            if (adapt_bit || fresh) begin
                for (k = 0; k < 512; k = k + 1) begin
                    update_code = wrong_reference ? k : k + 1;
                    previous = coef[channel][k];
                    wide = step[channel];
                    coef[channel][k] = sat16(previous + floor_shift(wide * samples[update_code] + 16384, 15));
                    if (k >= 500 && coef[channel][k] != previous) begin
                        taps_moved = taps_moved + 1;
                    end
                end
            end

            if (fresh) begin
                for (k = 0; k < 512; k = k + 1) begin
                    history[channel][k] = silence;
                end
            end
            history[channel][fc] = rin;

            square_new = floor_shift(samples[0], 4) * floor_shift(samples[0], 4);
            square_old = floor_shift(samples[512], 4) * floor_shift(samples[512], 4);
            power[channel] = power[channel] + square_new - square_old;

            floor_power = floor_value;
            floor_power = floor_power * 256;
            if (power[channel] < floor_power) begin
                step[channel] = 0;
                floor_turns = floor_turns + 1;
            end else begin
                numerator = mu;
                numerator = numerator * residual * 64;
                denominator = delta;
                denominator = power[channel] + denominator * 256;
                quotient = numerator / denominator;
                step[channel] = sat16(quotient);
                if (quotient > 32767 || quotient < -32768) begin
                    saturated_steps = saturated_steps + 1;
                end
                if (quotient < 0) begin
                    negative_steps = negative_steps + 1;
                end
            end

            expect_channel[write_index % 16] = channel;
            expect_e[write_index % 16] = residual;
            expect_x[write_index % 16] = samples[0];
            expect_adapt[write_index % 16] = adapt_bit;
            expect_fresh[write_index % 16] = fresh;
            expect_active[write_index % 16] = (power[channel] >= floor_power);
            write_index = write_index + 1;
        end
    endtask

    // result check
    always @(posedge clk) begin
        if (res_valid) begin
            if (read_index >= write_index) begin
                $display("BENCH FAIL unexpected result for channel %0d", res_channel);
                errors = errors + 1;
            end else begin
                if (res_channel != expect_channel[read_index % 16] ||
                    $signed(res_e) != expect_e[read_index % 16] ||
                    $signed(res_x) != expect_x[read_index % 16] ||
                    res_adapt != expect_adapt[read_index % 16] ||
                    res_fresh != expect_fresh[read_index % 16] ||
                    p_active[res_channel] != expect_active[read_index % 16]) begin
                    if (errors < 10) begin
                        $display("mismatch turn %0d channel %0d: e %0d expected %0d, x %0d expected %0d, active %0d expected %0d",
                                 read_index, res_channel, $signed(res_e), expect_e[read_index % 16],
                                 $signed(res_x), expect_x[read_index % 16],
                                 p_active[res_channel], expect_active[read_index % 16]);
                    end
                    errors = errors + 1;
                end
                compared = compared + 1;
                read_index = read_index + 1;
            end
        end
    end

    // test signals
    reg [31:0] noise_state = 32'h1234_5678;

    function automatic integer noise(input integer amplitude);
        begin
            noise_state = noise_state ^ (noise_state << 13);
            noise_state = noise_state ^ (noise_state >> 17);
            noise_state = noise_state ^ (noise_state << 5);
            noise = (noise_state % (2 * amplitude + 1)) - amplitude;
        end
    endfunction

    // channel plan: 3 and 4 are neighbours in bank 0, 11 in bank 1, 20 and 28 on the north banks
    integer plan_channel [0:CHANNELS-1];
    integer plan_law [0:CHANNELS-1];

    initial begin
        plan_channel[0] = 3;
        plan_channel[1] = 4;
        plan_channel[2] = 11;
        plan_channel[3] = 20;
        plan_channel[4] = 28;
        plan_law[0] = 0;
        plan_law[1] = 1;
        plan_law[2] = 0;
        plan_law[3] = 1;
        plan_law[4] = 0;
    end

    function automatic integer level(input integer index, input integer frame);
        begin
            if (index == 4) begin
                // quiet reference around the power floor, with silence in between
                level = ((frame / 40) % 3 == 0) ? 0 : ((frame / 40) % 3 == 1) ? 90 : 400;
            end else if (index == 2 && frame >= 200 && frame < 230) begin
                level = 0;
            end else begin
                level = 6000;
            end
        end
    endfunction

    function automatic integer decision(input integer index, input integer frame);
        begin
            if (index == 0) begin
                decision = ((frame / 5) % 2 == 0);
            end else if (index == 1) begin
                decision = ((frame / 5) % 2 == 1);
            end else if (index == 3) begin
                decision = (frame % 9 != 4);
            end else begin
                decision = 1;
            end
        end
    endfunction

    // one turn, driven as the sequencer drives it
    task automatic drive_turn(input integer channel, input integer fc, input integer rin, input integer sin,
                              input integer law, input integer fresh, input integer adapt_bit,
                              input integer mu, input integer delta, input integer floor_value);
        integer cycle;
        begin
            reference_turn(channel, fc, rin, sin, law, fresh, adapt_bit, mu, delta, floor_value);
            if (fresh) begin
                fresh_turns = fresh_turns + 1;
            end
            for (cycle = 0; cycle < TURN; cycle = cycle + 1) begin
                #1;
                turn_start = (cycle == 0);
                adapt_valid = (cycle == (late_decision ? 6 : 4));
                adapt = adapt_valid ? adapt_bit[0] : 1'b0;
                if (cycle == 0) begin
                    turn_channel = channel[4:0];
                    turn_fresh = fresh[0];
                    turn_rin = rin[7:0];
                    turn_sin = sin[7:0];
                    turn_law = law[0];
                    frame_count = fc[8:0];
                    turn_mu = mu[15:0];
                    turn_delta = delta[15:0];
                    turn_floor = floor_value[15:0];
                end
                @(posedge clk);
            end
            #1;
            turn_start = 1'b0;
            adapt_valid = 1'b0;
        end
    endtask

    // BIST write and compare of one address on both buses
    task automatic bist_cycle(input integer write, input integer read, input integer check, input integer value,
                              input integer expected);
        begin
            #1;
            bist_s_men = write | read;
            bist_s_wen = write;
            bist_s_ren = read;
            bist_s_data = value[0];
            bist_s_check = check;
            bist_s_expect = expected[0];
            bist_n_men = write | read;
            bist_n_wen = write;
            bist_n_ren = read;
            bist_n_data = value[0];
            bist_n_check = check;
            bist_n_expect = expected[0];
            @(posedge clk);
        end
    endtask

    task automatic bist_test;
        integer pass;
        integer seen_s;
        integer seen_n;
        begin
            #1;
            bist_s_en = 1'b1;
            bist_n_en = 1'b1;
            bist_s_addr = 10'd357;
            bist_n_addr = 10'd357;
            repeat (2) @(posedge clk);
            for (pass = 0; pass < 4; pass = pass + 1) begin
                // write the pattern, read it back, compare against the pattern and against its inverse
                bist_cycle(1, 0, 0, pass % 2, 0);
                bist_cycle(0, 1, 0, 0, 0);
                bist_cycle(0, 0, 0, 0, 0);
                bist_cycle(0, 0, 1, 0, (pass / 2 == 0) ? pass % 2 : 1 - pass % 2);
                bist_cycle(0, 0, 0, 0, 0);
                seen_s = bist_s_mismatch;
                seen_n = bist_n_mismatch;
                if (pass / 2 == 0 && (seen_s != 0 || seen_n != 0)) begin
                    $display("BIST mismatch on a good read: south %b north %b", seen_s[5:0], seen_n[3:0]);
                    errors = errors + 1;
                end
                if (pass / 2 == 1 && (seen_s != 6'h3f || seen_n != 4'hf)) begin
                    $display("BIST compare missed a fault: south %b north %b", seen_s[5:0], seen_n[3:0]);
                    errors = errors + 1;
                end
            end
            repeat (2) @(posedge clk);
            #1;
            bist_s_en = 1'b0;
            bist_n_en = 1'b0;
            repeat (2) @(posedge clk);
        end
    endtask

    // frames
    integer frame;
    integer index;
    integer channel;
    integer fc;
    integer x;
    integer echo;
    integer rin;
    integer sin;
    integer fresh;
    integer mu;
    integer delta;
    integer floor_value;
    integer wait_cycles;
    reg     active_now [0:CHANNELS-1];

    initial begin
        if ($test$plusargs("wrong_reference")) begin
            wrong_reference = 1;
        end
        if ($test$plusargs("late_decision")) begin
            late_decision = 1;
        end
        for (index = 0; index < 32; index = index + 1) begin
            enabled[index] = 1'b0;
            for (x = 0; x < 512; x = x + 1) begin
                line[index][x] = 0;
            end
        end

        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        bist_test;

        for (frame = 0; frame < FRAMES; frame = frame + 1) begin
            fc = (frame + 300) % 512;
            mu = (frame < 400) ? 16'h4000 : 16'h6000;
            delta = 16'h0100;
            floor_value = (frame % 100 < 50) ? 16'h0190 : 16'h0040;
            for (index = 0; index < CHANNELS; index = index + 1) begin
                // channel 4 is switched off for a few frames and comes back fresh
                active_now[index] = !(index == 1 && frame >= 300 && frame < 306);
            end
            for (index = 0; index < CHANNELS; index = index + 1) begin
                channel = plan_channel[index];
                x = noise(level(index, frame));
                line[channel][fc] = x;
                echo = (line[channel][fc] * 9830 + line[channel][(fc - 7) & 511] * -6554 +
                        line[channel][(fc - 509) & 511] * 4915) / 32768 + noise(30);
                if ((index == 2 && frame >= 450 && frame < 470) || (index == 4 && frame % 120 >= 90 && frame % 120 < 100)) begin
                    echo = echo + noise(8000);
                end
                rin = compress(x, plan_law[index]);
                sin = compress(echo, plan_law[index]);
                if (active_now[index]) begin
                    fresh = !enabled[channel];
                    enabled[channel] = 1'b1;
                    drive_turn(channel, fc, rin, sin, plan_law[index], fresh, decision(index, frame), mu, delta,
                               floor_value);
                end else begin
                    enabled[channel] = 1'b0;
                end
            end
            wait_cycles = 0;
            while (!idle && wait_cycles < 1000) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!idle) begin
                $display("BENCH FAIL canceller never went idle in frame %0d", frame);
                errors = errors + 1;
            end
            repeat (3) @(posedge clk);
        end

        repeat (10) @(posedge clk);
        $display("turns %0d, results compared %0d, errors %0d", write_index, compared, errors);
        $display("fresh turns %0d, turns below the power floor %0d, reference updates of taps 500 to 511 %0d",
                 fresh_turns, floor_turns, taps_moved);
        $display("saturated steps %0d, negative steps %0d", saturated_steps, negative_steps);
        if (compared != write_index) begin
            $display("missing results: %0d turns, %0d results", write_index, compared);
            errors = errors + 1;
        end
        if (taps_moved == 0 || fresh_turns < 6 || floor_turns == 0 || saturated_steps == 0 || negative_steps == 0) begin
            $display("the run missed the end of the tail, a fresh channel, the power floor or a saturated step");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #(FRAMES * (CHANNELS * TURN + 60) * 9.615 + 100000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
