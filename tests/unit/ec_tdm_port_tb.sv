`timescale 1ns/1ps

module ec_tdm_port_tb;

    localparam real TDM_HALF  = 61.035;
    localparam real CLK_HALF  = 4.8075;
    localparam real TDM_CLOCK = 2.0 * TDM_HALF;
    localparam real CLK_CLOCK = 2.0 * CLK_HALF;
    localparam int  FRAMES    = 46;

    reg tdm_clk = 1'b0;
    reg clk = 1'b0;

    always #(TDM_HALF) tdm_clk = ~tdm_clk;
    always #(CLK_HALF) clk = ~clk;

    reg          rst_n = 1'b1;
    reg          soft_reset = 1'b0;
    reg          core_rst_n = 1'b1;
    reg          tdm_fs = 1'b0;
    reg          tdm_rin = 1'b0;
    reg          tdm_sin = 1'b0;
    reg  [255:0] slot_map;
    reg  [31:0]  law;
    reg  [4:0]   rd_channel = 5'd0;
    reg  [4:0]   wr_channel = 5'd0;
    reg          sout_we = 1'b0;
    reg  [7:0]   sout_code = 8'd0;
    reg          rout_we = 1'b0;
    reg  [7:0]   rout_code = 8'd0;
    reg          frame_done = 1'b0;
    wire         tdm_sout;
    wire         tdm_sout_en;
    wire         tdm_rout;
    wire         tdm_rout_en;
    wire         frame_start;
    wire [7:0]   rd_rin;
    wire [7:0]   rd_sin;

    ec_tdm_port dut (
        .tdm_clk     (tdm_clk),
        .rst_n       (rst_n),
        .soft_reset  (soft_reset),
        .test_mode   (1'b0),
        .tdm_fs      (tdm_fs),
        .tdm_rin     (tdm_rin),
        .tdm_sin     (tdm_sin),
        .tdm_sout    (tdm_sout),
        .tdm_sout_en (tdm_sout_en),
        .tdm_rout    (tdm_rout),
        .tdm_rout_en (tdm_rout_en),
        .slot_map    (slot_map),
        .law         (law),
        .clk         (clk),
        .core_clk    (clk),
        .core_rst_n  (core_rst_n),
        .frame_start (frame_start),
        .rd_channel  (rd_channel),
        .rd_rin      (rd_rin),
        .rd_sin      (rd_sin),
        .wr_channel  (wr_channel),
        .sout_we     (sout_we),
        .sout_code   (sout_code),
        .rout_we     (rout_we),
        .rout_code   (rout_code),
        .frame_done  (frame_done)
    );

    int errors = 0;
    int checked_slots = 0;
    int checked_frames = 0;
    int frame_starts = 0;
    bit wrong_expectation = 1'b0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    endtask

    // channel map
    int  slot_of [32];
    bit  mapped [32];
    int  channel_of_slot [128];

    function automatic [7:0] silence(input int channel);
        if (law[channel])
            silence = 8'hD5;
        else
            silence = wrong_expectation ? 8'hFE : 8'hFF;
    endfunction

    function automatic [7:0] rin_of(input int frame, input int slot);
        rin_of = frame * 13 + slot * 7 + 1;
    endfunction

    function automatic [7:0] sin_of(input int frame, input int slot);
        sin_of = frame * 29 + slot * 3 + 85;
    endfunction

    function automatic [7:0] rd_rin_of(input int frame, input int channel);
        rd_rin_of = mapped[channel] ? rin_of(frame, slot_of[channel]) : silence(channel);
    endfunction

    function automatic [7:0] rd_sin_of(input int frame, input int channel);
        rd_sin_of = mapped[channel] ? sin_of(frame, slot_of[channel]) : silence(channel);
    endfunction

    initial begin
        for (int s = 0; s < 128; s++)
            channel_of_slot[s] = -1;
        for (int c = 0; c < 32; c++) begin
            mapped[c]  = (c % 5) != 3;
            slot_of[c] = (c * 37 + 9) % 128;
            law[c]     = (c % 3) == 0;
        end
        // channel 30 shares the slot of channel 4, which transmits
        slot_of[30] = slot_of[4];
        for (int c = 31; c >= 0; c--)
            if (mapped[c])
                channel_of_slot[slot_of[c]] = c;
        for (int c = 0; c < 32; c++)
            slot_map[8*c +: 8] = {mapped[c], slot_of[c][6:0]};
    end

    // far-end transmitter: bit period stream_bit of frame stream_frame is
    // driven 15 ns after the rising edge that samples the previous one
    int  stream_bit = 700;
    int  stream_frame = 0;
    real fs_edge_time = 0.0;

    always @(posedge tdm_clk) begin
        if (tdm_fs)
            fs_edge_time = $realtime;
        #15;
        stream_bit = (stream_bit + 1) % 1024;
        if (stream_bit == 0)
            stream_frame++;
        tdm_fs  = (stream_bit == 0);
        tdm_rin = rin_of(stream_frame, stream_bit / 8) >> (7 - stream_bit % 8);
        tdm_sin = sin_of(stream_frame, stream_bit / 8) >> (7 - stream_bit % 8);
    end

    // expectations by frame
    // first_frame: first frame whose pulse starts reception after a TDM reset
    int first_frame = 1 << 30;
    bit sent_ok [0:FRAMES+4];
    bit skip_frame [0:FRAMES+4];
    int process_delay [0:FRAMES+4];
    bit core_in_reset = 1'b1;
    bit tdm_in_reset = 1'b1;

    initial begin
        for (int f = 0; f <= FRAMES + 4; f++) begin
            sent_ok[f]       = 1'b0;
            skip_frame[f]    = 1'b0;
            process_delay[f] = 3000;
        end
    end

    // frame pulse to frame_start
    int  starts_in_frame = 0;
    bit  start_expected = 1'b0;

    always @(posedge clk) begin
        if (!core_in_reset && frame_start === 1'bx)
            fail("frame_start unknown");
        if (frame_start) begin
            frame_starts++;
            starts_in_frame++;
            if (!start_expected)
                fail($sformatf("frame_start in frame %0d not expected", stream_frame));
            else if ($realtime < fs_edge_time + TDM_CLOCK || $realtime > fs_edge_time + TDM_CLOCK + 5.0 * CLK_CLOCK)
                fail($sformatf("frame_start %0.1f ns after the pulse edge", $realtime - fs_edge_time));
        end
    end

    always @(posedge tdm_clk) begin
        if (tdm_fs) begin
            if (start_expected && starts_in_frame != 1)
                fail($sformatf("%0d frame_start pulses in frame %0d", starts_in_frame, stream_frame - 1));
            starts_in_frame = 0;
            start_expected = !core_in_reset && !tdm_in_reset && stream_frame >= first_frame + 1;
        end
    end

    // core model: read the handed-over frame, write Sout and Rout, then frame_done
    // Inputs change 1 ns after the clock edge, because Verilator lets a flop
    // behind the kit's clock gate see a bench assignment made at the edge.
    // As in the sequencer, a frame_start during processing waits for the frame
    // in hand to finish, and the frame handed over last is taken then.
    int handed_last = -1;
    bit start_waiting = 1'b0;
    bit early_sweep [0:FRAMES+4];
    bit taken_twice [0:FRAMES+4];

    initial begin
        for (int f = 0; f <= FRAMES + 4; f++) begin
            early_sweep[f] = 1'b0;
            taken_twice[f] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            start_waiting = 1'b0;
        end else if (frame_start) begin
            start_waiting = 1'b1;
            handed_last   = stream_frame - 1;
        end
    end

    // An early sweep writes channel 0 in the frame_start cycle, as after a take
    // one cycle before the handover, and the model goes on from channel 1 when
    // it sees frame_start an edge later. A second take writes other codes.
    always @(posedge frame_start) begin
        if (early_sweep[stream_frame]) begin
            #1;
            wr_channel = 5'd0;
            rout_we    = 1'b1;
            rout_code  = rd_rin_of(stream_frame - 1, 0);
            sout_we    = 1'b1;
            sout_code  = ~rd_sin_of(stream_frame - 1, 0);
        end
    end

    task automatic process_frame(input int handed, input bit second_take);
        int       frame;
        bit       early;
        int       first_channel;
        reg [7:0] offset;

        frame  = handed + 1;
        early  = early_sweep[frame] && !second_take;
        offset = second_take ? 8'h5A : 8'h00;
        first_channel = early ? 1 : 0;
        rout_we = 1'b0;
        sout_we = 1'b0;
        for (int c = first_channel; c < 32 && core_rst_n; c++) begin
            rd_channel = c;
            @(posedge clk);
            if (rd_rin !== rd_rin_of(handed, c) || rd_sin !== rd_sin_of(handed, c))
                fail($sformatf("frame %0d channel %0d read %h %h, expected %h %h", handed, c, rd_rin, rd_sin,
                               rd_rin_of(handed, c), rd_sin_of(handed, c)));
            #1;
            wr_channel = c;
            rout_we    = 1'b1;
            rout_code  = rd_rin_of(handed, c) ^ offset;
            sout_we    = 1'b1;
            sout_code  = ~rd_sin_of(handed, c) ^ offset;
        end
        @(posedge clk);
        #1;
        rout_we = 1'b0;
        sout_we = 1'b0;
        for (int i = 0; i < process_delay[frame] && core_rst_n; i++)
            @(posedge clk);
        if (core_rst_n) begin
            #1;
            frame_done = 1'b1;
            if (!second_take)
                sent_ok[frame] = !early && handed_last == handed && stream_frame == frame && stream_bit <= 1018;
            @(posedge clk);
            #1;
            frame_done = 1'b0;
        end
    endtask

    initial begin
        int taken;
        forever begin
            @(posedge clk);
            #1;
            if (start_waiting && core_rst_n) begin
                start_waiting = 1'b0;
                taken = handed_last;
                process_frame(taken, 1'b0);
                if (taken_twice[taken + 1])
                    process_frame(taken, 1'b1);
            end
        end
    end

    // line receiver on the Sout and Rout highway
    reg  [7:0] sout_bits;
    reg  [7:0] rout_bits;
    int        enable_count;
    int        sout_enable_count;
    real       tdm_rise_time = 0.0;

    always @(posedge tdm_clk)
        tdm_rise_time = $realtime;

    always @(tdm_sout or tdm_sout_en or tdm_rout or tdm_rout_en) begin
        if (!tdm_in_reset && rst_n && !soft_reset && $realtime - tdm_rise_time > 1.0)
            fail("transmit output changed away from a rising edge");
    end

    always @(negedge tdm_clk) begin
        int  slot;
        int  channel;
        bit  enable_expected;
        reg [7:0] sout_expected;
        reg [7:0] rout_expected;

        if ((soft_reset || !rst_n) && (tdm_sout_en !== 1'b0 || tdm_rout_en !== 1'b0))
            fail("output enabled during TDM reset");
        if (^{tdm_sout, tdm_sout_en, tdm_rout, tdm_rout_en} === 1'bx)
            fail("transmit output unknown");

        slot = stream_bit / 8;
        sout_bits = {sout_bits[6:0], tdm_sout};
        rout_bits = {rout_bits[6:0], tdm_rout};
        if (stream_bit % 8 == 0) begin
            enable_count = 0;
            sout_enable_count = 0;
        end
        enable_count += (tdm_rout_en === 1'b1);
        sout_enable_count += (tdm_sout_en === 1'b1);

        if (stream_bit % 8 == 7 && stream_frame <= FRAMES && !skip_frame[stream_frame] && stream_frame >= 1) begin
            channel = channel_of_slot[slot];
            enable_expected = channel >= 0 && stream_frame >= first_frame + 1;
            if (enable_count != (enable_expected ? 8 : 0) || sout_enable_count != enable_count)
                fail($sformatf("frame %0d slot %0d enables %0d/%0d, expected %0d", stream_frame, slot,
                               sout_enable_count, enable_count, enable_expected));
            if (enable_expected) begin
                if (stream_frame >= first_frame + 2 && sent_ok[stream_frame - 1]) begin
                    sout_expected = ~rd_sin_of(stream_frame - 2, channel);
                    rout_expected = rd_rin_of(stream_frame - 2, channel);
                end else begin
                    sout_expected = silence(channel);
                    rout_expected = silence(channel);
                end
                if (sout_bits !== sout_expected || rout_bits !== rout_expected)
                    fail($sformatf("frame %0d slot %0d sent %h %h, expected %h %h", stream_frame, slot,
                                   sout_bits, rout_bits, sout_expected, rout_expected));
                checked_slots++;
            end
        end
        if (stream_bit == 1023 && stream_frame >= 1 && !skip_frame[stream_frame])
            checked_frames++;
    end

    // resets, released in the middle of a frame
    task automatic wait_bit(input int frame, input int bit_period);
        while (stream_frame != frame || stream_bit != bit_period)
            @(negedge tdm_clk);
    endtask

    task automatic core_reset_pulse(input int length);
        @(posedge clk);
        #1;
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        sent_ok[stream_frame] = 1'b0;
        repeat (length) @(posedge clk);
        #1;
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
    endtask

    task automatic tdm_reset_pulse(input int length);
        @(posedge clk);
        #1;
        soft_reset = 1'b1;
        tdm_in_reset = 1'b1;
        skip_frame[stream_frame] = 1'b1;
        repeat (length) @(posedge clk);
        #1;
        soft_reset = 1'b0;
        tdm_in_reset = 1'b0;
        first_frame = stream_frame + 1;
    endtask

    initial begin
        if ($test$plusargs("wrong"))
            wrong_expectation = 1'b1;

        // pad reset, 1 us with both clocks running
        // asserted after time 0, so that every simulator sees the reset edge
        #5;
        rst_n = 1'b0;
        core_rst_n = 1'b0;
        #1000;
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        tdm_in_reset = 1'b0;
        first_frame = stream_frame + 1;
        skip_frame[stream_frame] = 1'b1;

        // a late frame_done misses its frame, an early one in the same frame is sent
        process_delay[5] = 12850;
        process_delay[6] = 12940;

        // TDM reset while the core holds a frame, released before it finishes
        wait_bit(9, 40);
        tdm_reset_pulse(200);

        // core reset during processing, in frames of both toggle values
        wait_bit(15, 100);
        core_reset_pulse(300);
        wait_bit(18, 100);
        core_reset_pulse(300);

        // core reset after the frame was finished
        wait_bit(21, 600);
        core_reset_pulse(300);

        // both resets together from the pad
        wait_bit(25, 512);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        tdm_in_reset = 1'b1;
        skip_frame[stream_frame] = 1'b1;
        #600;
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
        tdm_in_reset = 1'b0;
        first_frame = stream_frame + 1;

        // TDM reset just after a frame pulse, in a frame of the other toggle value
        wait_bit(31, 20);
        tdm_reset_pulse(100);

        // overrun, frames 35 and 36 finish after the next handover but before
        // its bit 1020, and frame 37 waits but finishes in time
        process_delay[36] = 16000;
        process_delay[37] = 12000;

        // a sweep that begins with the handover, then a frame taken twice
        early_sweep[41] = 1'b1;
        taken_twice[43] = 1'b1;
        process_delay[43] = 1000;

        wait_bit(FRAMES, 1000);
        $display("frames checked %0d, slots checked %0d, frame_start pulses %0d", checked_frames, checked_slots,
                 frame_starts);
        if (checked_slots < 600)
            fail("too few slots checked");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #((FRAMES + 3) * 125000.0);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
