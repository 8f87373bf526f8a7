`timescale 1ns/1ps

module ec_dt_seq_tb;

    parameter LANES = 4;

    localparam integer TURN = 512 / LANES + 8;
    localparam integer FRAME = 13000;
    localparam integer OUTPUT_DELAY = 150;
    localparam integer BIST_CYCLES = 3000;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         frame_start = 1'b0;

    reg  [31:0] ch_enable = 32'd0;
    reg  [31:0] law = 32'd0;
    reg  [15:0] mu = 16'h4000;
    reg  [15:0] delta = 16'h0100;
    reg  [15:0] power_floor = 16'h0190;
    reg  [7:0]  dt_threshold = 8'h60;
    reg  [10:0] holdoff = 11'd3;
    reg  [8:0]  recovery = 9'd2;
    reg  [15:0] sx_floor = 16'h0010;
    reg  [3:0]  gain_floor = 4'd1;
    reg         alc_enable = 1'b1;
    reg  [15:0] alc_target = 16'h0a00;
    reg  [15:0] alc_noise = 16'h0100;

    wire [4:0]  rd_channel;
    wire [7:0]  rd_rin;
    wire [7:0]  rd_sin;

    wire        turn_start;
    wire [4:0]  turn_channel;
    wire        turn_fresh;
    wire [7:0]  turn_rin;
    wire [7:0]  turn_sin;
    wire        turn_law;
    wire [8:0]  frame_count;
    wire [15:0] turn_mu;
    wire [15:0] turn_delta;
    wire [15:0] turn_floor;
    wire        adapt_valid;
    wire        adapt;
    reg  [31:0] p_active = 32'd0;
    reg         can_idle = 1'b1;

    wire        dt_read;
    wire [4:0]  dt_channel;
    wire [63:0] dt_gain;

    wire [15:0] frame_sx_floor;
    wire [3:0]  frame_gain_floor;
    wire        frame_alc_enable;
    wire [15:0] frame_alc_target;
    wire [15:0] frame_alc_noise;
    reg         out_valid = 1'b0;
    reg  [4:0]  out_channel = 5'd0;
    reg  [15:0] out_sample = 16'd0;
    reg         sup_idle = 1'b1;

    wire [4:0]  wr_channel;
    wire        sout_we;
    wire [7:0]  sout_code;
    wire        rout_we;
    wire [7:0]  rout_code;
    wire        frame_done;

    reg         bist_request = 1'b0;
    wire        bist_go;
    wire        bist_pending;
    reg         bist_busy = 1'b0;
    reg         bist_done = 1'b0;
    wire        frame_overrun;
    wire [15:0] frame_cycles;

    always #4.8075 clk = ~clk;

    ec_dt_seq #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (1'b0),
        .frame_start      (frame_start),
        .ch_enable        (ch_enable),
        .law              (law),
        .mu               (mu),
        .delta            (delta),
        .power_floor      (power_floor),
        .dt_threshold     (dt_threshold),
        .holdoff          (holdoff),
        .recovery         (recovery),
        .sx_floor         (sx_floor),
        .gain_floor       (gain_floor),
        .alc_enable       (alc_enable),
        .alc_target       (alc_target),
        .alc_noise        (alc_noise),
        .rd_channel       (rd_channel),
        .rd_rin           (rd_rin),
        .rd_sin           (rd_sin),
        .turn_start       (turn_start),
        .turn_channel     (turn_channel),
        .turn_fresh       (turn_fresh),
        .turn_rin         (turn_rin),
        .turn_sin         (turn_sin),
        .turn_law         (turn_law),
        .frame_count      (frame_count),
        .turn_mu          (turn_mu),
        .turn_delta       (turn_delta),
        .turn_floor       (turn_floor),
        .adapt_valid      (adapt_valid),
        .adapt            (adapt),
        .p_active         (p_active),
        .can_idle         (can_idle),
        .dt_read          (dt_read),
        .dt_channel       (dt_channel),
        .dt_gain          (dt_gain),
        .frame_sx_floor   (frame_sx_floor),
        .frame_gain_floor (frame_gain_floor),
        .frame_alc_enable (frame_alc_enable),
        .frame_alc_target (frame_alc_target),
        .frame_alc_noise  (frame_alc_noise),
        .out_valid        (out_valid),
        .out_channel      (out_channel),
        .out_sample       (out_sample),
        .sup_idle         (sup_idle),
        .wr_channel       (wr_channel),
        .sout_we          (sout_we),
        .sout_code        (sout_code),
        .rout_we          (rout_we),
        .rout_code        (rout_code),
        .frame_done       (frame_done),
        .bist_request     (bist_request),
        .bist_go          (bist_go),
        .bist_pending     (bist_pending),
        .bist_busy        (bist_busy),
        .bist_done        (bist_done),
        .frame_overrun    (frame_overrun),
        .frame_cycles     (frame_cycles)
    );

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;

    task automatic fail(input [8*64-1:0] text);
        begin
            $display("ERROR cycle %0d: %0s", cycle, text);
            errors = errors + 1;
        end
    endtask

    // g.711 compression
    function automatic [7:0] compress(input reg a_law, input reg [15:0] linear);
        integer value;
        integer magnitude;
        integer segment;
        reg [7:0] code;
        begin
            value = $signed(linear);
            if (a_law) begin
                magnitude = (value < 0) ? ((-value - 1) >>> 4) : (value >>> 4);
                if (magnitude > 15) begin
                    segment = 1;
                    while (magnitude > 31) begin
                        magnitude = magnitude >> 1;
                        segment = segment + 1;
                    end
                    magnitude = magnitude - 16 + (segment << 4);
                end
                code = magnitude[7:0];
                if (value >= 0)
                    code = code | 8'h80;
                compress = code ^ 8'h55;
            end else begin
                magnitude = ((value < 0) ? ((-value - 1) >>> 2) : (value >>> 2)) + 33;
                if (magnitude > 8191)
                    magnitude = 8191;
                segment = 1;
                value = magnitude >> 6;
                while (value != 0) begin
                    segment = segment + 1;
                    value = value >> 1;
                end
                code = {(4'd8 - segment[3:0]), (4'hf - magnitude[segment +: 4])};
                if (!linear[15])
                    code = code | 8'h80;
                compress = code;
            end
        end
    endfunction

    // tdm port core half
    // Two banks of codes, each with the number of the frame written into it. New codes go into the bank not being
    // read, and the read bank moves with frame_start, as in the TDM port.
    reg  [7:0]  rin_code [0:63];
    reg  [7:0]  sin_code [0:63];
    integer     bank_frame [0:1];
    integer     frames_written = 0;
    reg         read_bank = 1'b0;

    assign rd_rin = rin_code[{read_bank, rd_channel}];
    assign rd_sin = sin_code[{read_bank, rd_channel}];

    // suppressor side of the double-talk read: the word is valid in cycle 2 only
    reg  [63:0] gain_word [0:31];
    reg  [1:0]  dt_pipe = 2'd0;
    reg  [4:0]  dt_pipe_channel [0:1];

    always @(posedge clk) begin
        dt_pipe <= {dt_pipe[0], dt_read};
        dt_pipe_channel[0] <= dt_channel;
        dt_pipe_channel[1] <= dt_pipe_channel[0];
    end

    assign dt_gain = dt_pipe[1] ? gain_word[dt_pipe_channel[1]] : 64'hffff_ffff_ffff_ffff;

    // reference of the sequencer
    reg  [31:0] enable_ref;
    reg  [31:0] law_ref;
    reg  [15:0] mu_ref;
    reg  [15:0] delta_ref;
    reg  [15:0] floor_ref;
    reg  [7:0]  threshold_ref;
    reg  [10:0] holdoff_ref;
    reg  [8:0]  recovery_ref;
    reg  [31:0] fresh_ref;
    reg  [8:0]  count_ref;
    reg         bist_frame_ref;
    reg         bist_queued;
    integer     hold_ref [0:31];
    integer     recov_ref [0:31];
    reg  [15:0] sample_ref [0:31];

    integer     frame_begin;
    integer     frames_taken = 0;
    integer     remaining_ref = 0;
    integer     absorbed = 0;
    integer     last_frame_read [0:31];
    integer     turns_reading [0:255];
    integer     turns_in_frame;
    integer     last_turn;
    integer     last_channel;
    integer     rout_writes [0:31];
    integer     sout_writes [0:31];
    integer     adapt_due [0:31];
    reg         adapt_expect [0:31];
    integer     pending_adapt = 0;
    integer     done_cycle = -1;
    integer     go_cycle = -1;
    integer     overruns = 0;
    integer     adapted_after_holdoff = 0;
    integer     held_off = 0;
    integer     fresh_turns = 0;
    integer     c;

    task automatic take_frame;
        begin
            frames_taken = frames_taken + 1;
            frame_begin = cycle;
            count_ref = count_ref + 9'd1;
            fresh_ref = fresh_ref | (ch_enable & ~enable_ref);
            enable_ref = ch_enable;
            law_ref = law;
            mu_ref = mu;
            delta_ref = delta;
            floor_ref = power_floor;
            threshold_ref = dt_threshold;
            holdoff_ref = holdoff;
            recovery_ref = recovery;
            bist_frame_ref = bist_queued | bist_busy | bist_go;
            remaining_ref = bist_frame_ref ? 32'd0 : ch_enable;
            turns_in_frame = 0;
            last_channel = -1;
            done_cycle = -1;
            for (c = 0; c < 32; c = c + 1) begin
                rout_writes[c] = 0;
                sout_writes[c] = 0;
            end
        end
    endtask

    task automatic end_frame;
        begin
            checks = checks + 1;
            for (c = 0; c < 32; c = c + 1) begin
                if (rout_writes[c] != 1 || sout_writes[c] != 1) begin
                    $display("ERROR cycle %0d: channel %0d had %0d Rout and %0d Sout writes", cycle, c,
                             rout_writes[c], sout_writes[c]);
                    errors = errors + 1;
                end
            end
            if (!bist_frame_ref)
                fresh_ref = fresh_ref & ~enable_ref;
        end
    endtask

    // sample checks
    // Each check sees the values from before the edge, which are also those the sequencer registers at it, so the
    // codes and read bank sampled here are those of a turn launched or a sweep word written at this edge.
    reg         frame_pending_ref = 1'b0;
    reg         busy_ref = 1'b0;
    reg  [31:0] remaining_now;
    reg  [4:0]  rd_channel_q = 5'd0;
    reg  [7:0]  rd_rin_q = 8'd0;
    reg  [7:0]  rd_sin_q = 8'd0;
    integer     read_frame_q = 0;
    integer     due;
    integer     gains;
    reg         near;
    reg         decision;
    integer     k;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (!rst_n) begin
            busy_ref = 1'b0;
            frame_pending_ref = 1'b0;
            remaining_ref = 0;
        end else begin
            // frame acceptance
            // A frame handed over while turns remain is read by those turns and never taken. Only one that comes
            // once every turn has started, the turn launched at the last edge included, waits for the next take.
            remaining_now = remaining_ref;
            if (turn_start)
                remaining_now[turn_channel] = 1'b0;
            if (frame_start) begin
                if (!busy_ref) begin
                    frame_pending_ref = 1'b0;
                    take_frame;
                    busy_ref = 1'b1;
                end else if (remaining_now == 32'd0) begin
                    frame_pending_ref = 1'b1;
                end else begin
                    absorbed = absorbed + 1;
                end
            end

            if (frame_overrun) begin
                overruns = overruns + 1;
            end

            // turns
            if (turn_start) begin
                checks = checks + 1;
                if (bist_frame_ref)
                    fail("turn in a BIST frame");
                if (!enable_ref[turn_channel])
                    fail("turn of a disabled channel");
                if ($signed({1'b0, turn_channel}) <= last_channel)
                    fail("turns not in ascending channel order");
                if (turns_in_frame == 0 && cycle - frame_begin != 34)
                    fail("first turn not 34 cycles after the frame start");
                if (turns_in_frame > 0 && cycle - last_turn != TURN)
                    fail("turn spacing differs from TURN");
                if (!dt_read || dt_channel != turn_channel)
                    fail("dt_read not in cycle 0 of the turn");
                if (turn_channel !== rd_channel_q || turn_rin !== rd_rin_q || turn_sin !== rd_sin_q)
                    fail("turn codes differ from the handed-over codes");
                if (!remaining_ref[turn_channel])
                    fail("second turn of a channel in one frame");
                remaining_ref[turn_channel] = 1'b0;

                // each channel reads each frame at most once, and in order
                if (read_frame_q <= last_frame_read[turn_channel])
                    fail("turn reads a frame that the channel has read already");
                last_frame_read[turn_channel] = read_frame_q;
                turns_reading[read_frame_q % 256] = turns_reading[read_frame_q % 256] + 1;
                if (turn_law !== law_ref[turn_channel])
                    fail("turn_law differs from the frame snapshot");
                if (turn_mu !== mu_ref || turn_delta !== delta_ref || turn_floor !== floor_ref)
                    fail("turn parameters differ from the frame snapshot");
                if (frame_count !== count_ref)
                    fail("frame_count differs");
                if (turn_fresh !== fresh_ref[turn_channel])
                    fail("turn_fresh differs from the fresh flag");

                // hold-off and recovery reference
                if (fresh_ref[turn_channel]) begin
                    hold_ref[turn_channel] = 0;
                    recov_ref[turn_channel] = 0;
                    fresh_turns = fresh_turns + 1;
                end
                gains = 0;
                for (k = 0; k < 16; k = k + 1)
                    gains = gains + gain_word[turn_channel][4*k +: 4];
                near = !fresh_ref[turn_channel] && (gains > threshold_ref);
                if (near && p_active[turn_channel]) begin
                    hold_ref[turn_channel] = hold_ref[turn_channel] + 1;
                    if (hold_ref[turn_channel] >= holdoff_ref) begin
                        recov_ref[turn_channel] = recovery_ref;
                        hold_ref[turn_channel] = 0;
                    end
                end else begin
                    hold_ref[turn_channel] = 0;
                end
                decision = !near || (recov_ref[turn_channel] > 0);
                if (near && decision)
                    adapted_after_holdoff = adapted_after_holdoff + 1;
                if (near && !decision)
                    held_off = held_off + 1;
                if (recov_ref[turn_channel] > 0)
                    recov_ref[turn_channel] = recov_ref[turn_channel] - 1;
                adapt_due[turn_channel] = cycle + 4;
                adapt_expect[turn_channel] = decision;
                pending_adapt = turn_channel;

                turns_in_frame = turns_in_frame + 1;
                last_turn = cycle;
                last_channel = turn_channel;
            end else if (dt_read) begin
                fail("dt_read outside cycle 0 of a turn");
            end

            if (adapt_valid) begin
                checks = checks + 1;
                if (cycle != adapt_due[pending_adapt])
                    fail("adapt_valid not in cycle 4 of the turn");
                else if (adapt !== adapt_expect[pending_adapt])
                    fail("adapt decision differs from the reference");
            end

            // sout and rout writes
            if (rout_we) begin
                checks = checks + 1;
                rout_writes[wr_channel] = rout_writes[wr_channel] + 1;
                if (wr_channel !== rd_channel_q || rout_code !== rd_rin_q)
                    fail("Rout code differs from Rin");
            end

            if (sout_we) begin
                checks = checks + 1;
                sout_writes[wr_channel] = sout_writes[wr_channel] + 1;
                if (bist_frame_ref || !enable_ref[wr_channel]) begin
                    if (!rout_we)
                        fail("Sout of a swept channel written outside the sweep");
                    if (sout_code !== rd_sin_q)
                        fail("Sout of a swept channel differs from Sin");
                end else begin
                    if (rout_we)
                        fail("Sout of an enabled channel written in the sweep");
                    if (sout_code !== compress(law_ref[wr_channel], sample_ref[wr_channel]))
                        fail("Sout code differs from the compressed output sample");
                end
            end

            if (frame_done) begin
                checks = checks + 1;
                if (!sout_we && !rout_we)
                    fail("frame_done without a write in the same cycle");
                if (frame_cycles != cycle - frame_begin)
                    fail("frame_cycles differs from the measured frame length");
                end_frame;
                done_cycle = cycle;
            end

            if (bist_go) begin
                checks = checks + 1;
                go_cycle = cycle;
                if (!bist_frame_ref || done_cycle < 0)
                    fail("bist_go outside a finished BIST frame");
                bist_queued = 1'b0;
            end

            // frame end, then a deferred frame
            if (busy_ref && done_cycle >= 0 && can_idle && sup_idle) begin
                busy_ref = 1'b0;
            end else if (!busy_ref && frame_pending_ref) begin
                frame_pending_ref = 1'b0;
                take_frame;
                busy_ref = 1'b1;
            end

            if (bist_request)
                bist_queued = 1'b1;
        end

        rd_channel_q = rd_channel;
        rd_rin_q = rd_rin;
        rd_sin_q = rd_sin;
        read_frame_q = bank_frame[read_bank];
    end

    // canceller and suppressor stand-ins
    integer     scheduled_cycle [0:31];
    integer     in_flight = 0;
    integer     busy_until = 0;
    integer     s;

    always @(posedge clk) begin
        out_valid <= 1'b0;
        if (turn_start) begin
            scheduled_cycle[turn_channel] = cycle + OUTPUT_DELAY;
            in_flight = in_flight + 1;
            busy_until = cycle + TURN + 20;
        end
        for (s = 0; s < 32; s = s + 1) begin
            if (scheduled_cycle[s] == cycle) begin
                out_valid <= 1'b1;
                out_channel <= s[4:0];
                out_sample <= $urandom;
                scheduled_cycle[s] = -1;
                in_flight = in_flight - 1;
            end
        end
        can_idle <= (cycle >= busy_until) && !turn_start;
        sup_idle <= (in_flight == 0) && !turn_start;
    end

    always @(posedge clk)
        if (out_valid)
            sample_ref[out_channel] <= out_sample;

    // bist stand-in
    initial begin
        forever begin
            @(posedge clk);
            if (bist_go) begin
                #1 bist_busy = 1'b1;
                repeat (BIST_CYCLES) @(posedge clk);
                #1 bist_busy = 1'b0;
                bist_done = 1'b1;
                @(posedge clk);
                #1 bist_done = 1'b0;
                fresh_ref = 32'hffff_ffff;
            end
        end
    end

    // frame stimulus
    task automatic new_codes;
        begin
            frames_written = frames_written + 1;
            bank_frame[!read_bank] = frames_written;
            for (c = 0; c < 32; c = c + 1) begin
                rin_code[{!read_bank, c[4:0]}] = $urandom;
                sin_code[{!read_bank, c[4:0]}] = $urandom;
                gain_word[c] = ($urandom % 4 == 0) ? {$urandom, $urandom} & 64'h3333_3333_3333_3333
                                                   : 64'hcccc_cccc_cccc_cccc;
            end
            p_active = $urandom | $urandom;
        end
    endtask

    task automatic pulse_frame_start;
        begin
            @(posedge clk);
            #1 frame_start = 1'b1;
            read_bank = !read_bank;
            @(posedge clk);
            #1 frame_start = 1'b0;
        end
    endtask

    task automatic frame(input integer length, input reg scramble);
        integer t;
        begin
            #1;
            new_codes;
            pulse_frame_start;
            for (t = 2; t < length; t = t + 1) begin
                @(posedge clk);
                if (scramble && t == 500) begin
                    #1;
                    mu = $urandom;
                    delta = $urandom;
                    power_floor = $urandom;
                    law = $urandom;
                    dt_threshold = $urandom;
                end
                if (scramble && t == length - 10) begin
                    #1;
                    mu = mu_ref;
                    delta = delta_ref;
                    power_floor = floor_ref;
                    law = law_ref;
                    dt_threshold = threshold_ref;
                end
            end
        end
    endtask

    // until the reference has finished every frame, taken or waiting
    task automatic wait_frame_end;
        begin
            @(posedge clk);
            #1;
            while (busy_ref || frame_pending_ref) begin
                @(posedge clk);
                #1;
            end
            repeat (20) @(posedge clk);
            #1;
        end
    endtask

    task automatic expect_frames(input integer taken, input integer absorbed_count, input integer frame,
                                 input integer readers, input [8*64-1:0] text);
        begin
            checks = checks + 1;
            if (frames_taken != taken || absorbed != absorbed_count || turns_reading[frame] != readers
                    || dut.pending_frame) begin
                $display("ERROR cycle %0d: %0s: %0d frames taken, %0d handed over during turns, %s%0s", cycle, text,
                         frames_taken, absorbed, $sformatf("frame %0d read by %0d turns", frame, turns_reading[frame]),
                         dut.pending_frame ? ", a frame waiting" : "");
                errors = errors + 1;
            end
        end
    endtask

    integer f;
    integer frames_before;
    integer absorbed_before;
    integer waiting_frame;
    integer handed_frame;
    integer readers;

    initial begin
        fresh_ref = 32'hffff_ffff;
        enable_ref = 32'd0;
        count_ref = 9'd0;
        bist_queued = 1'b0;
        bist_frame_ref = 1'b0;
        bank_frame[0] = 0;
        bank_frame[1] = 0;
        for (c = 0; c < 32; c = c + 1) begin
            scheduled_cycle[c] = -1;
            last_frame_read[c] = 0;
        end
        for (c = 0; c < 256; c = c + 1)
            turns_reading[c] = 0;

        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        law = 32'h5555_aaaa;

        // idle frames with every channel disabled
        frame(400, 1'b0);
        frame(400, 1'b0);

        // full load, then changing enables
        ch_enable = 32'hffff_ffff;
        for (f = 0; f < 6; f = f + 1)
            frame(FRAME, f[0]);

        for (f = 0; f < 8; f = f + 1) begin
            ch_enable = $urandom;
            frame(FRAME, 1'b0);
        end

        // bist requested during a frame: the next frame is the bist frame
        ch_enable = 32'hf0f0_0f0f;
        new_codes;
        pulse_frame_start;
        repeat (1000) @(posedge clk);
        #1 bist_request = 1'b1;
        @(posedge clk);
        #1 bist_request = 1'b0;
        checks = checks + 1;
        if (!bist_pending)
            fail("bist_pending not set by the request");
        repeat (FRAME - 1003) @(posedge clk);
        frame(FRAME, 1'b0);
        checks = checks + 1;
        if (go_cycle < 0 || bist_pending)
            fail("bist request not taken at the frame start");
        frame(FRAME, 1'b0);
        frame(FRAME, 1'b0);

        // overrun: the next frame pulse comes during the turns, which then read it, and it is never taken
        ch_enable = 32'hffff_ffff;
        frames_before = frames_taken;
        absorbed_before = absorbed;
        new_codes;
        pulse_frame_start;
        repeat (2000) @(posedge clk);
        new_codes;
        pulse_frame_start;
        readers = $countones(remaining_ref);
        repeat (FRAME) @(posedge clk);
        checks = checks + 1;
        if (overruns != 1)
            fail("overrun not flagged");
        expect_frames(frames_before + 1, absorbed_before + 1, frames_written, readers, "overrun during the turns");

        // A frame handed over after the last launch waits, and is taken once the frame ends. The next one is handed
        // over so that its frame_start comes in the first SWEEP cycle of that take: the waiting frame is then never
        // read, and the turns read the new one once.
        ch_enable = 32'h0000_0f0f;
        frames_before = frames_taken;
        absorbed_before = absorbed;
        new_codes;
        pulse_frame_start;
        wait (turns_in_frame == 8);
        repeat (3) @(posedge clk);
        #1 new_codes;
        waiting_frame = frames_written;
        pulse_frame_start;
        checks = checks + 1;
        if (!dut.pending_frame || dut.state == 2'd0)
            fail("frame after the last launch not waiting");
        while (!(dut.state == 2'd0 && dut.pending_frame)) begin
            @(posedge clk);
            #1;
        end
        new_codes;
        handed_frame = frames_written;
        pulse_frame_start;
        checks = checks + 1;
        if (dut.state != 2'd1 || frames_taken != frames_before + 2)
            fail("waiting frame not taken in the cycle before the frame_start");
        wait_frame_end;
        expect_frames(frames_before + 2, absorbed_before + 1, handed_frame, 8, "handover in the first SWEEP cycle");
        expect_frames(frames_before + 2, absorbed_before + 1, waiting_frame, 0, "handover in the first SWEEP cycle");

        // frame_start in the cycle of the last launch: that turn reads the new frame, which is not taken again
        frames_before = frames_taken;
        absorbed_before = absorbed;
        new_codes;
        pulse_frame_start;
        while (!(dut.state == 2'd2 && dut.turn_wait == 9'd1 && $countones(dut.remaining) == 1)) begin
            @(posedge clk);
            #1;
        end
        new_codes;
        handed_frame = frames_written;
        pulse_frame_start;
        wait_frame_end;
        expect_frames(frames_before + 1, absorbed_before + 1, handed_frame, 1, "handover in the last launch cycle");

        // frame_start in the cycle after the last launch: the frame waits and every channel reads it after the take
        frames_before = frames_taken;
        absorbed_before = absorbed;
        new_codes;
        pulse_frame_start;
        while (!(dut.launch && $countones(dut.remaining) == 1)) begin
            @(posedge clk);
            #1;
        end
        new_codes;
        handed_frame = frames_written;
        pulse_frame_start;
        checks = checks + 1;
        if (!dut.pending_frame)
            fail("frame handed over after the last launch not waiting");
        wait_frame_end;
        expect_frames(frames_before + 2, absorbed_before, handed_frame, 8, "handover after the last launch");

        // core datapath reset during the turns
        ch_enable = 32'h0000_ffff;
        new_codes;
        pulse_frame_start;
        repeat (1000) @(posedge clk);
        #1 rst_n = 1'b0;
        frame_start = 1'b1;
        repeat (2) @(posedge clk);
        #1 frame_start = 1'b0;
        for (c = 0; c < 32; c = c + 1)
            scheduled_cycle[c] = -1;
        in_flight = 0;
        busy_until = 0;
        repeat (10) @(posedge clk);
        #1 rst_n = 1'b1;
        fresh_ref = 32'hffff_ffff;
        enable_ref = 32'd0;
        count_ref = 9'd0;
        frame(FRAME, 1'b0);
        frame(FRAME, 1'b0);

        checks = checks + 1;
        if (fresh_turns < 40 || held_off == 0 || adapted_after_holdoff == 0)
            fail("double-talk cases not reached");

        $display("frames %0d, fresh turns %0d, held off %0d, recovery adapts %0d", frames_taken, fresh_turns,
                 held_off, adapted_after_holdoff);
        if (errors == 0)
            $display("ec_dt_seq_tb LANES=%0d: %0d checks, PASS", LANES, checks);
        else
            $display("ec_dt_seq_tb LANES=%0d: %0d errors, FAIL", LANES, errors);
        $finish;
    end

    initial begin
        #10000000;
        $display("ec_dt_seq_tb: watchdog expired, FAIL");
        $finish;
    end

endmodule
