`timescale 1ns/1ps

module musselshell_tb;

    localparam integer CHANNELS = 32;
    localparam integer SLOTS = 128;
    localparam integer FRAME_BITS = 1024;
    localparam integer MAX_FRAMES = 2048;
    localparam integer MAX_CODES = 32768;
    localparam integer MAX_EVENTS = 1024;
    localparam [8:0] NO_CODE = 9'h100;

    localparam integer EXPECT_NONE = 0;
    localparam integer EXPECT_SILENCE = 1;
    localparam integer EXPECT_CASE = 2;
    localparam integer EXPECT_ROUT = 3;

    localparam [6:0] REG_ID = 7'h00;
    localparam [6:0] REG_CONTROL = 7'h01;
    localparam [6:0] REG_BIST_START = 7'h02;
    localparam [6:0] REG_STATUS = 7'h03;
    localparam [6:0] REG_IRQ_STATUS = 7'h04;
    localparam [6:0] REG_FRAME_CYCLES = 7'h05;
    localparam [6:0] REG_BIST_MAP = 7'h06;
    localparam [6:0] REG_ENABLE_LO = 7'h08;
    localparam [6:0] REG_ENABLE_HI = 7'h09;
    localparam [6:0] REG_LAW_LO = 7'h0A;
    localparam [6:0] REG_LAW_HI = 7'h0B;
    localparam [6:0] REG_MU = 7'h0C;
    localparam [6:0] REG_SLOT_MAP = 7'h20;

    // The TDM port leaves its reset through a two-stage synchroniser on tdm_clk, so the bench puts the
    // first frame pulse after a soft reset no earlier than the third tdm_clk edge after CONTROL bit 0 clears.
    localparam integer TDM_RELEASE_EDGES = 3;

    // end of processing for a frame to be sent
    localparam integer SEND_BIT = 1020;
    localparam integer CROSSING_CYCLES = 4;

    // channels processed in test mode
    localparam [31:0] TEST_MODE_CHANNELS = 32'h0000_0008;

    // frames cut or skipped by a core datapath reset
    localparam integer WRITE_CYCLES = 8;
    localparam integer FIRST_TURN = 34;
    localparam integer SHORT_TURN = 136;

    // pins
    reg        clk = 1'b0;
    reg        rst_n = 1'b1;
    reg        line_clk = 1'b0;
    reg        tdm_fs = 1'b0;
    reg        tdm_rin = 1'b0;
    reg        tdm_sin = 1'b0;
    reg        spi_sclk = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    wire       tdm_sout;
    wire       tdm_rout;
    wire       spi_miso;
    wire       irq;
    wire       bist_fail;
    wire [3:0] scan_out;
    reg        test_mode = 1'b0;
    reg        scan_en = 1'b0;

    // in test mode the TDM port runs on clk, and tdm_clk is held low as in scan
    wire       tdm_clk = line_clk & ~test_mode;

    // weak pulls, switched by the probes to tell high impedance from a driven level
    reg        pull_sout = 1'b0;
    reg        pull_rout = 1'b0;
    reg        pull_miso = 1'b0;

    assign (weak0, weak1) tdm_sout = pull_sout;
    assign (weak0, weak1) tdm_rout = pull_rout;
    assign (weak0, weak1) spi_miso = pull_miso;

    musselshell dut (
        .tdm_clk   (tdm_clk),
        .tdm_fs    (tdm_fs),
        .tdm_rin   (tdm_rin),
        .tdm_sin   (tdm_sin),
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
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    // run options
    real       period_ns = 9.615;
    real       tdm_ns = 122.07;
    real       sclk_ns = 50.0;
    real       clk_phase = 1.3;
    real       tdm_phase = 4.1;
    string     test_name;
    string     case_name;
    integer    case_frames = 0;
    integer    seed = 1;
    reg [31:0] noise = 32'h2545_f491;

    // case data
    reg [7:0]  case_rin [0:MAX_CODES-1];
    reg [7:0]  case_sin [0:MAX_CODES-1];
    reg [8:0]  case_sout [0:MAX_CODES-1];
    reg [8:0]  case_rout [0:MAX_CODES-1];
    reg [39:0] case_events [0:MAX_EVENTS-1];
    integer    event_count = 0;

    // line state
    integer    next_bit = 0;
    integer    next_frame = 0;
    integer    bit_now = 0;
    integer    frame_now = 0;
    reg        pulses_on = 1'b0;
    reg        pulse_request = 1'b0;
    integer    first_pulse = -1;
    reg        case_active = 1'b0;
    integer    case_base = 0;
    integer    resume_mode = EXPECT_NONE;

    reg [7:0]  sent_rin [0:MAX_FRAMES*CHANNELS-1];
    reg [7:0]  sent_sin [0:MAX_FRAMES*CHANNELS-1];
    integer    source_frame [0:MAX_FRAMES-1];
    integer    frame_mode [0:MAX_FRAMES-1];
    reg        frame_checked [0:MAX_FRAMES-1];
    reg [31:0] pass_mask [0:MAX_FRAMES-1];
    reg [31:0] skip_mask [0:MAX_FRAMES-1];
    reg [8:0]  expect_sout [0:CHANNELS-1];
    reg [8:0]  expect_rout [0:CHANNELS-1];

    // register mirrors
    integer    slot_owner [0:SLOTS-1];
    reg [7:0]  slot_map [0:CHANNELS-1];
    reg [31:0] law_bits = 32'd0;
    reg [31:0] enable_bits = 32'd0;
    reg [15:0] control_bits = 16'd0;

    // checking state
    reg        judging = 1'b0;
    reg        check_core_reset = 1'b0;
    reg        irq_allowed = 1'b0;
    reg        spi_active = 1'b0;
    real       cs_high_since = -1000.0;
    real       reset_fall_time = 0.0;
    real       tdm_reset_time = 0.0;
    integer    errors = 0;
    integer    error_lines = 40;
    integer    compared = 0;
    integer    frame_cycles_max = 0;
    integer    frame_cycles_reads = 0;

    // clocks
    initial begin : core_clock
        integer n;
        n = 0;
        forever begin
            #(clk_phase + n * period_ns - $realtime) clk = 1'b1;
            #(clk_phase + (n + 0.5) * period_ns - $realtime) clk = 1'b0;
            n = n + 1;
        end
    end

    // The line follows clk 1 ns behind it while line_on_clk is set, so that the bit periods that the bench
    // drives stay those of the TDM port when test_mode moves the port to clk.
    reg line_on_clk = 1'b0;

    initial begin : line_clock
        integer n;
        real    origin;
        n = 0;
        origin = 0.0;
        forever begin
            if (line_on_clk) begin
                @(posedge clk);
                #1.0 line_clk = 1'b1;
                @(negedge clk);
                #1.0 line_clk = 1'b0;
                origin = $realtime - tdm_phase - (n + 0.5) * tdm_ns;
            end else begin
                #(origin + tdm_phase + n * tdm_ns - $realtime) line_clk = 1'b1;
                #(origin + tdm_phase + (n + 0.5) * tdm_ns - $realtime) line_clk = 1'b0;
            end
            n = n + 1;
        end
    end

    // the rising edge that samples bit 0 of frame t
    function automatic real pulse_time(input integer t);
        pulse_time = tdm_phase + (t * FRAME_BITS + 1) * tdm_ns;
    endfunction

    function automatic [31:0] random_word();
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 17);
        noise = noise ^ (noise << 5);
        random_word = noise;
    endfunction

    function automatic integer random_range(input integer low, input integer high);
        random_range = low + (random_word() % (high - low + 1));
    endfunction

    function automatic [7:0] silence(input integer channel);
        silence = law_bits[channel] ? 8'hD5 : 8'hFF;
    endfunction

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= error_lines)
            $display("error %0.3f ns: %s", $realtime, text);
    endtask

    // end-of-run checks print past the line limit
    task automatic fail_summary(input string text);
        errors = errors + 1;
        $display("error %0.3f ns: %s", $realtime, text);
    endtask

    // case files
    task automatic read_codes(input string path, input integer kind, output integer count);
        integer fd;
        integer status;
        string  word;
        reg [8:0] value;

        count = 0;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            fail($sformatf("cannot open %s", path));
        end else begin
            while (!$feof(fd)) begin
                status = $fscanf(fd, "%s", word);
                if (status == 1) begin
                    value = (word == "xx") ? NO_CODE : {1'b0, word.atohex()};
                    if (count < MAX_CODES) begin
                        case (kind)
                            0: case_rin[count] = value[7:0];
                            1: case_sin[count] = value[7:0];
                            2: case_sout[count] = value;
                            default: case_rout[count] = value;
                        endcase
                    end
                    count = count + 1;
                end
            end
            $fclose(fd);
        end
    endtask

    task automatic load_case();
        string  folder;
        integer fd;
        integer status;
        integer count;
        string  word;
        reg [15:0] event_frame;
        reg [23:0] event_write;

        folder = {"tests/cases/", case_name, "/"};
        read_codes({folder, "rin.hex"}, 0, count);
        if (count != case_frames * CHANNELS)
            fail($sformatf("rin.hex has %0d codes for %0d frames", count, case_frames));
        read_codes({folder, "sin.hex"}, 1, count);
        if (count != case_frames * CHANNELS)
            fail($sformatf("sin.hex has %0d codes", count));
        read_codes({folder, "sout.hex"}, 2, count);
        if (count != case_frames * CHANNELS)
            fail($sformatf("sout.hex has %0d codes", count));
        read_codes({folder, "rout.hex"}, 3, count);
        if (count != case_frames * CHANNELS)
            fail($sformatf("rout.hex has %0d codes", count));

        event_count = -1;
        fd = $fopen({folder, "events.hex"}, "r");
        if (fd == 0) begin
            fail("cannot open events.hex");
        end else begin
            count = 0;
            while (!$feof(fd) && event_count < 0) begin
                status = $fscanf(fd, "%s", word);
                if (status == 1) begin
                    if (word == "ffffffffff" || word == "FFFFFFFFFF")
                        event_count = count;
                    else if (count < MAX_EVENTS) begin
                        event_frame = word.substr(0, 3).atohex();
                        event_write = word.substr(4, 9).atohex();
                        case_events[count] = {event_frame, event_write};
                    end
                    count = count + 1;
                end
            end
            $fclose(fd);
            if (event_count < 0)
                fail("events.hex has no end line");
        end
    endtask

    // expectations for the frames from t on
    task automatic set_modes(input integer from, input integer mode);
        integer t;
        for (t = from; t < MAX_FRAMES; t = t + 1)
            if (t >= 0)
                frame_mode[t] = mode;
    endtask

    task automatic clear_expectations();
        integer c;
        for (c = 0; c < CHANNELS; c = c + 1) begin
            expect_sout[c] = NO_CODE;
            expect_rout[c] = NO_CODE;
        end
    endtask

    // stop judging the codes of the frame on the line and of the frames that follow
    task automatic abandon_frames();
        clear_expectations();
        frame_checked[frame_now] = 1'b0;
        frame_checked[frame_now + 1] = 1'b0;
        set_modes(frame_now + 1, EXPECT_NONE);
    endtask

    task automatic mirror_reset();
        integer c;
        for (c = 0; c < SLOTS; c = c + 1)
            slot_owner[c] = -1;
        for (c = 0; c < CHANNELS; c = c + 1)
            slot_map[c] = 8'd0;
        law_bits = 32'd0;
        enable_bits = 32'd0;
        control_bits = 16'd0;
        irq_allowed = 1'b0;
    endtask

    task automatic rebuild_slots();
        integer c;
        for (c = 0; c < SLOTS; c = c + 1)
            slot_owner[c] = -1;
        for (c = 0; c < CHANNELS; c = c + 1)
            if (slot_map[c][7])
                slot_owner[slot_map[c][6:0]] = c;
    endtask

    // register write seen by the device at the 24th rising edge
    task automatic note_write(input [6:0] address, input [15:0] data);
        if (rst_n) begin
            if (address == REG_CONTROL) begin
                if (data[0] && !control_bits[0]) begin
                    tdm_reset_time = $realtime;
                    abandon_frames();
                end
                if (!data[0] && control_bits[0]) begin
                    abandon_frames();
                    frame_mode[frame_now + 2] = EXPECT_SILENCE;
                    set_modes(frame_now + 3, resume_mode);
                end
                if (check_core_reset && !data[0] && !control_bits[0]) begin
                    if (data[1] && !control_bits[1]) begin
                        // Judge the frame in processing only if the reset lands before its earliest possible end,
                        // reckoned with the four-lane turn, because a later reset may come after frame_done.
                        if ($realtime + WRITE_CYCLES * period_ns
                                < pulse_time(frame_now) + (FIRST_TURN + SHORT_TURN * $countones(enable_bits)) * period_ns)
                            frame_mode[frame_now + 1] = EXPECT_SILENCE;
                        else
                            frame_mode[frame_now + 1] = EXPECT_NONE;
                        set_modes(frame_now + 2, EXPECT_SILENCE);
                    end
                    if (!data[1] && control_bits[1])
                        set_modes(frame_now + 2, resume_mode);
                end
                control_bits = data & 16'h0033;
            end else if (address == REG_LAW_LO) begin
                law_bits[15:0] = data;
            end else if (address == REG_LAW_HI) begin
                law_bits[31:16] = data;
            end else if (address == REG_ENABLE_LO) begin
                enable_bits[15:0] = data;
            end else if (address == REG_ENABLE_HI) begin
                enable_bits[31:16] = data;
            end else if (address >= REG_SLOT_MAP && address < REG_SLOT_MAP + CHANNELS) begin
                slot_map[address - REG_SLOT_MAP] = data[7:0];
                rebuild_slots();
            end
        end
    endtask

    // input codes of frame t and the codes expected on the line in frame t
    task automatic begin_frame(input integer t);
        integer c;
        integer k;
        integer source;
        reg [31:0] word;

        if (t >= MAX_FRAMES) begin
            fail("run longer than the frame tables");
            finish_run();
        end

        source = -1;
        if (case_active && t >= case_base && t - case_base < case_frames)
            source = t - case_base;
        source_frame[t] = source;
        for (c = 0; c < CHANNELS; c = c + 1) begin
            if (source >= 0) begin
                sent_rin[t * CHANNELS + c] = case_rin[source * CHANNELS + c];
                sent_sin[t * CHANNELS + c] = case_sin[source * CHANNELS + c];
            end else begin
                word = random_word();
                sent_rin[t * CHANNELS + c] = word[7:0];
                sent_sin[t * CHANNELS + c] = word[15:8];
            end
        end

        clear_expectations();
        if (t >= 2) begin
            k = source_frame[t - 2];
            for (c = 0; c < CHANNELS; c = c + 1) begin
                case (frame_mode[t])
                    EXPECT_SILENCE: begin
                        expect_sout[c] = {1'b0, silence(c)};
                        expect_rout[c] = {1'b0, silence(c)};
                    end
                    EXPECT_CASE: begin
                        if (k >= 0) begin
                            expect_sout[c] = case_sout[k * CHANNELS + c];
                            expect_rout[c] = case_rout[k * CHANNELS + c];
                        end
                    end
                    EXPECT_ROUT: begin
                        expect_rout[c] = {1'b0, sent_rin[(t - 2) * CHANNELS + c]};
                    end
                    default: begin
                    end
                endcase
                if (frame_mode[t] != EXPECT_NONE && pass_mask[t][c])
                    expect_sout[c] = {1'b0, sent_sin[(t - 2) * CHANNELS + c]};
                if (skip_mask[t][c])
                    expect_sout[c] = NO_CODE;
            end
        end
    endtask

    // line driver and monitor
    integer    slot_sout_count;
    integer    slot_rout_count;
    reg [7:0]  slot_sout_code;
    reg [7:0]  slot_rout_code;
    reg        slot_clean;

    always @(negedge line_clk) begin : line
        integer    slot;
        integer    position;
        integer    channel;
        integer    index;
        reg        sout_low;
        reg        sout_high;
        reg        rout_low;
        reg        rout_high;
        reg        miso_low;
        reg        miso_high;
        reg        probe_miso;
        reg        hiz_required;
        reg [31:0] word;

        bit_now = next_bit;
        frame_now = next_frame;
        if (bit_now == 0) begin
            if (pulse_request) begin
                pulse_request = 1'b0;
                pulses_on = 1'b1;
                first_pulse = frame_now;
                case_base = frame_now;
            end
            begin_frame(frame_now);
        end

        // drive the bit sampled at the next rising edge
        slot = bit_now / 8;
        position = 7 - (bit_now % 8);
        channel = slot_owner[slot];
        tdm_fs = pulses_on && (bit_now == 0);
        if (channel >= 0) begin
            index = frame_now * CHANNELS + channel;
            tdm_rin = sent_rin[index][position];
            tdm_sin = sent_sin[index][position];
        end else begin
            word = random_word();
            tdm_rin = word[3];
            tdm_sin = word[11];
        end

        // probe the outputs for the same bit
        probe_miso = !spi_active;
        pull_sout = 1'b0;
        pull_rout = 1'b0;
        if (probe_miso)
            pull_miso = 1'b0;
        #0.01;
        sout_low = tdm_sout;
        rout_low = tdm_rout;
        miso_low = spi_miso;
        pull_sout = 1'b1;
        pull_rout = 1'b1;
        if (probe_miso)
            pull_miso = 1'b1;
        #0.01;
        sout_high = tdm_sout;
        rout_high = tdm_rout;
        miso_high = spi_miso;
        pull_sout = 1'b0;
        pull_rout = 1'b0;
        if (probe_miso)
            pull_miso = 1'b0;

        hiz_required = (!rst_n && $realtime > reset_fall_time + 2.0 * period_ns)
                     || (control_bits[0] && $realtime > tdm_reset_time + 4.0 * tdm_ns);

        if (position == 7) begin
            slot_sout_count = 0;
            slot_rout_count = 0;
            slot_sout_code = 8'd0;
            slot_rout_code = 8'd0;
            slot_clean = 1'b1;
        end
        if (!rst_n || control_bits[0])
            slot_clean = 1'b0;
        if (sout_low == sout_high)
            slot_sout_count = slot_sout_count + 1;
        if (rout_low == rout_high)
            slot_rout_count = slot_rout_count + 1;
        slot_sout_code = {slot_sout_code[6:0], sout_low};
        slot_rout_code = {slot_rout_code[6:0], rout_low};

        if (judging) begin
            if (hiz_required && (sout_low == sout_high || rout_low == rout_high))
                fail($sformatf("frame %0d bit %0d: tdm output driven in reset", frame_now, bit_now));
            if (probe_miso && spi_cs_n && miso_low == miso_high)
                fail("spi_miso driven while spi_cs_n is high");
            if (rst_n && !irq_allowed && irq === 1'b1)
                fail("irq high with no enabled cause");
            if (rst_n && bist_fail !== 1'b0)
                fail("bist_fail high");
        end

        if (position == 0 && judging && slot_clean && pulses_on && frame_now > first_pulse
                && frame_checked[frame_now])
            check_slot(slot);

        next_bit = bit_now + 1;
        if (next_bit == FRAME_BITS) begin
            next_bit = 0;
            next_frame = frame_now + 1;
        end
    end

    task automatic check_slot(input integer slot);
        integer channel;
        integer input_frame;

        channel = slot_owner[slot];
        input_frame = frame_now - 2 - case_base;
        if (channel < 0) begin
            if (slot_sout_count != 0 || slot_rout_count != 0)
                fail($sformatf("frame %0d: unmapped slot %0d driven", frame_now, slot));
        end else if (slot_sout_count != 8 || slot_rout_count != 8) begin
            fail($sformatf("frame %0d: slot %0d of channel %0d not driven (%0d and %0d bits)",
                           frame_now, slot, channel, slot_sout_count, slot_rout_count));
        end else begin
            compared = compared + !expect_sout[channel][8] + !expect_rout[channel][8];
            if (!expect_sout[channel][8] && slot_sout_code != expect_sout[channel][7:0])
                fail($sformatf("sout mismatch, channel %0d, input frame %0d (line frame %0d): %02h, expected %02h",
                               channel, input_frame, frame_now, slot_sout_code, expect_sout[channel][7:0]));
            if (!expect_rout[channel][8] && slot_rout_code != expect_rout[channel][7:0])
                fail($sformatf("rout mismatch, channel %0d, input frame %0d (line frame %0d): %02h, expected %02h",
                               channel, input_frame, frame_now, slot_rout_code, expect_rout[channel][7:0]));
        end
    endtask

    // line position helpers
    task automatic wait_position(input integer t, input integer b);
        while (frame_now < t || (frame_now == t && bit_now < b)) begin
            @(negedge line_clk);
            #1;
        end
    endtask

    task automatic wait_until(input real moment);
        if (moment < $realtime)
            fail($sformatf("bench schedule missed %0.3f ns", moment));
        else
            #(moment - $realtime);
    endtask

    // spi master, mode 0
    task automatic spi_transfer(input reg read, input [6:0] address, input [15:0] data,
                                input integer stop_after, output [15:0] result);
        integer    total;
        integer    i;
        reg [31:0] bits;
        reg        low;
        reg        high;

        total = read ? 32 : 24;
        if (stop_after <= 0 || stop_after > total)
            stop_after = total;
        bits = read ? {1'b1, address, 24'd0} : {1'b0, address, data, 8'd0};
        if ($realtime < cs_high_since + 100.0)
            #(cs_high_since + 100.0 - $realtime);

        spi_active = 1'b1;
        spi_cs_n = 1'b0;
        spi_mosi = bits[31];
        result = 16'd0;
        #(sclk_ns / 2.0);
        for (i = 0; i < stop_after; i = i + 1) begin
            if (read && i >= 16) begin
                pull_miso = 1'b0;
                #0.01;
                low = spi_miso;
                pull_miso = 1'b1;
                #0.01;
                high = spi_miso;
                pull_miso = 1'b0;
                if (low != high)
                    fail($sformatf("spi_miso not driven in read data bit %0d of address %02h", i - 16, address));
                result = {result[14:0], low};
            end
            spi_sclk = 1'b1;
            if (!read && i == 23)
                note_write(address, data);
            #(sclk_ns / 2.0);
            spi_sclk = 1'b0;
            if (i + 1 < total)
                spi_mosi = bits[30 - i];
            #(sclk_ns / 2.0);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        cs_high_since = $realtime;

        #1;
        pull_miso = 1'b0;
        #0.01;
        low = spi_miso;
        pull_miso = 1'b1;
        #0.01;
        high = spi_miso;
        pull_miso = 1'b0;
        if (judging && low == high)
            fail("spi_miso driven after spi_cs_n rose");
        spi_active = 1'b0;
    endtask

    task automatic spi_write(input [6:0] address, input [15:0] data);
        reg [15:0] unused;
        spi_transfer(1'b0, address, data, 0, unused);
    endtask

    task automatic spi_read(input [6:0] address, output [15:0] data);
        spi_transfer(1'b1, address, 16'd0, 0, data);
    endtask

    task automatic expect_register(input [6:0] address, input [15:0] value, input string what);
        reg [15:0] data;
        spi_read(address, data);
        if (data !== value)
            fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, data, value));
    endtask

    // a write whose 24th rising edge of spi_sclk falls at the given time
    task automatic spi_write_at(input real edge_time, input [6:0] address, input [15:0] data);
        wait_until(edge_time - 23.5 * sclk_ns);
        spi_write(address, data);
    endtask

    task automatic pulse_reset(input real length);
        reset_fall_time = $realtime;
        rst_n = 1'b0;
        mirror_reset();
        abandon_frames();
        case_active = 1'b0;
        resume_mode = EXPECT_NONE;
        #(length);
        rst_n = 1'b1;
        judging = 1'b1;
        frame_checked[frame_now] = 1'b0;
        frame_checked[frame_now + 1] = 1'b0;
    endtask

    task automatic apply_events(input integer frame);
        integer i;
        for (i = 0; i < event_count; i = i + 1)
            if (case_events[i][39:24] == frame)
                spi_write(case_events[i][22:16], case_events[i][15:0]);
    endtask

    // Hold rst_n high for three tdm_clk periods before its first fall. Verilator starts every flip-flop
    // at 0, so the reset synchronisers must first rise to give the flip-flops behind closed clock gates
    // a falling edge of their reset.
    task automatic power_on_delay();
        #(3.0 * tdm_ns);
    endtask

    // configuration before the first frame pulse, then the case from frame 0
    task automatic start_case();
        power_on_delay();
        pulse_reset(1000.0);
        #100;
        apply_events(0);
        case_active = 1'b1;
        resume_mode = EXPECT_CASE;
        pulse_request = 1'b1;
        wait (pulses_on);
        frame_checked[first_pulse] = 1'b0;
        frame_mode[first_pulse + 1] = EXPECT_SILENCE;
        set_modes(first_pulse + 2, EXPECT_CASE);
        wait_position(first_pulse, 8);
    endtask

    // configuration while frames run, inside both soft resets, with the case replayed from the first pulse after
    task automatic restart_case();
        spi_write(REG_CONTROL, 16'h0003);
        apply_events(0);
        if (bit_now > 880)
            wait_position(frame_now + 1, 8);
        case_base = frame_now + 1;
        case_active = 1'b1;
        resume_mode = EXPECT_CASE;
        spi_write(REG_CONTROL, 16'h0000);
        if (frame_now + 1 != case_base)
            fail("bench schedule: restart crossed a frame pulse");
    endtask

    task automatic read_frame_cycles();
        reg [15:0] data;
        spi_read(REG_FRAME_CYCLES, data);
        frame_cycles_reads = frame_cycles_reads + 1;
        if (data > frame_cycles_max)
            frame_cycles_max = data;
    endtask

    task automatic check_no_overrun();
        reg [15:0] data;
        spi_read(REG_STATUS, data);
        if (data[3])
            fail_summary($sformatf("STATUS %04h shows a frame overrun", data));
        spi_read(REG_IRQ_STATUS, data);
        if (data[1])
            fail_summary($sformatf("IRQ_STATUS %04h shows a frame overrun", data));
    endtask

    // set pass and skip masks for channels from line frame t on
    task automatic mark_channels(input integer from, input [31:0] channels, input reg pass, input reg skip);
        integer t;
        for (t = from; t < MAX_FRAMES; t = t + 1) begin
            if (pass)
                pass_mask[t] = pass_mask[t] | channels;
            else
                pass_mask[t] = pass_mask[t] & ~channels;
            if (skip)
                skip_mask[t] = skip_mask[t] | channels;
        end
    endtask

    function automatic [31:0] random_channels(input integer count, input [31:0] exclude);
        reg [31:0] chosen;
        integer    c;
        chosen = 32'd0;
        while (count > 0) begin
            c = random_range(0, CHANNELS - 1);
            if (!chosen[c] && !exclude[c]) begin
                chosen[c] = 1'b1;
                count = count - 1;
            end
        end
        random_channels = chosen;
    endfunction

    task automatic write_enables(input [31:0] channels);
        spi_write(REG_ENABLE_HI, channels[31:16]);
        spi_write(REG_ENABLE_LO, channels[15:0]);
    endtask

    // runs that play a case
    task automatic run_case();
        integer    f;
        integer    frame_length;
        integer    frame_limit;
        integer    bist_frame;
        integer    i;
        integer    set_size;
        integer    b;
        reg [31:0] configured;
        reg [31:0] first_set;
        reg [31:0] second_set;
        reg [15:0] data;

        bist_frame = -1;
        for (i = 0; i < event_count; i = i + 1)
            if (case_events[i][22:16] == REG_BIST_START)
                bist_frame = case_events[i][39:24];
        if (test_name == "bist" && bist_frame < 2)
            fail("bist case has no BIST_START write after frame 1");

        check_core_reset = 1'b1;
        start_case();

        // a test mode frame lasts 1,024 clk cycles, which leaves time for one turn without a suppressor block,
        // so every other channel carries Sin
        if (test_name == "test_mode") begin
            mark_channels(first_pulse + 2, enable_bits & ~TEST_MODE_CHANNELS, 1'b1, 1'b0);
            write_enables(enable_bits & TEST_MODE_CHANNELS);
        end
        configured = enable_bits;
        set_size = $countones(configured) / 4;
        first_set = random_channels(set_size, ~configured);
        second_set = random_channels(set_size, ~configured | first_set);

        // no frame can finish within a frame period, so every frame goes out as silence
        if (test_name == "overrun")
            set_modes(first_pulse + 2, EXPECT_SILENCE);

        for (f = 1; f < case_frames + 2; f = f + 1) begin
            wait_position(first_pulse + f, 64);
            if (f < case_frames)
                apply_events(f);

            // bist during full load
            if (test_name == "bist") begin
                if (f == 1)
                    spi_write(REG_CONTROL, 16'h0010);
                if (f == bist_frame) begin
                    expect_register(REG_STATUS, 16'h0010, "bist requested");
                    pass_mask[first_pulse + bist_frame + 2] = 32'hffff_ffff;
                end
                if (f == bist_frame + 1)
                    irq_allowed = 1'b1;
                if (f == bist_frame + 2) begin
                    wait_position(first_pulse + f, 300);
                    expect_register(REG_STATUS, 16'h0002, "bist finished");
                    expect_register(REG_BIST_MAP, 16'h0000, "bist finished");
                    if (irq !== 1'b1)
                        fail("irq low after bist done with its enable set");
                    expect_register(REG_IRQ_STATUS, 16'h0001, "bist finished");
                    spi_write(REG_IRQ_STATUS, 16'h0001);
                    expect_register(REG_IRQ_STATUS, 16'h0000, "bist interrupt cleared");
                    if (irq !== 1'b0)
                        fail("irq high after IRQ_STATUS was cleared");
                    irq_allowed = 1'b0;
                end
            end

            // overrun flag and its interrupt
            if (test_name == "overrun") begin
                if (f == 1) begin
                    spi_write(REG_CONTROL, 16'h0020);
                    irq_allowed = 1'b1;
                end
                if (f == 3) begin
                    expect_register(REG_STATUS, 16'h0008, "frame overrun");
                    expect_register(REG_IRQ_STATUS, 16'h0002, "frame overrun");
                    if (irq !== 1'b1)
                        fail("irq low after a frame overrun with its enable set");
                    spi_write(REG_CONTROL, 16'h0000);
                    spi_write(REG_IRQ_STATUS, 16'h0002);
                    expect_register(REG_IRQ_STATUS, 16'h0000, "overrun interrupt cleared");
                    if (irq !== 1'b0)
                        fail("irq high after IRQ_STATUS was cleared");
                    irq_allowed = 1'b0;
                end
            end

            // Test mode with scan_en low from frame 4 to frame 10, set and cleared in mid-frame while both clocks
            // are low. The channel's suppressor block falls in frames 3 and 11, outside the 1,024-cycle frames.
            if (test_name == "test_mode" && f == 4) begin
                b = random_range(100, 900);
                wait_position(first_pulse + f, b);
                line_on_clk = 1'b1;
                wait_position(first_pulse + f, b + 4);
                test_mode = 1'b1;
            end
            if (test_name == "test_mode" && f == 10) begin
                b = random_range(100, 900);
                wait_position(first_pulse + f, b);
                test_mode = 1'b0;
                line_on_clk = 1'b0;
            end

            // sout carries sin when idle
            if (test_name == "idle" && f == 1)
                mark_channels(first_pulse + 2, 32'hffff_ffff, 1'b1, 1'b0);

            // enables changed while the frame before is processed
            if (test_name == "enable") begin
                if (f == case_frames / 4) begin
                    wait_position(first_pulse + f, random_range(80, 360));
                    write_enables(configured & ~first_set);
                    mark_channels(first_pulse + f + 2, first_set, 1'b1, 1'b0);
                end
                if (f == case_frames / 2) begin
                    wait_position(first_pulse + f, random_range(80, 360));
                    write_enables(configured & ~second_set);
                    mark_channels(first_pulse + f + 2, first_set, 1'b0, 1'b1);
                    mark_channels(first_pulse + f + 2, second_set, 1'b1, 1'b0);
                end
                // two writes end before the next frame pulse at any tdm_clk rate
                if (f == 3 * case_frames / 4) begin
                    wait_position(first_pulse + f, FRAME_BITS - 8 - $rtoi(3000.0 / tdm_ns));
                    write_enables(configured);
                    mark_channels(first_pulse + f + 2, second_set, 1'b0, 1'b1);
                end
            end

            if (f >= 2 && f < case_frames + 1 && !test_mode) begin
                wait_position(first_pulse + f, 600);
                read_frame_cycles();
            end
        end
        wait_position(first_pulse + case_frames + 2, 16);
        if (test_name == "overrun")
            expect_register(REG_STATUS, 16'h0008, "frame overrun at the end");
        else
            check_no_overrun();

        // A frame goes out only if its last Sout write is seen before bit period SEND_BIT. The frame pulse
        // reaches the core one bit period late through the tdm_fs input register, and the synchroniser,
        // frame detector and completion flag take CROSSING_CYCLES more.
        frame_length = $rtoi(FRAME_BITS * tdm_ns / period_ns);
        frame_limit = $rtoi((SEND_BIT - 1) * tdm_ns / period_ns) - CROSSING_CYCLES;
        if (frame_cycles_reads == 0 || frame_cycles_max == 0)
            fail_summary("FRAME_CYCLES never read as nonzero");
        if (test_name == "overrun") begin
            if (frame_cycles_max <= frame_length)
                fail_summary($sformatf("FRAME_CYCLES %0d in an overrun, frame of %0d cycles",
                                       frame_cycles_max, frame_length));
        end else if (frame_cycles_max > frame_limit)
            fail_summary($sformatf("FRAME_CYCLES %0d exceeds the limit of %0d in a %0d-cycle frame",
                                   frame_cycles_max, frame_limit, frame_length));
        if (test_name == "workload")
            $display("FIGURE frame_cycles %0d", frame_cycles_max);
        $display("frame cycles at most %0d, limit %0d of %0d", frame_cycles_max, frame_limit, frame_length);
    endtask

    // registers and the spi protocol
    function automatic [15:0] reset_value(input [6:0] address);
        case (address)
            7'h00: reset_value = 16'hEC32;
            7'h0C: reset_value = 16'h4000;
            7'h0D: reset_value = 16'h0100;
            7'h0E: reset_value = 16'h0190;
            7'h0F: reset_value = 16'h0060;
            7'h10: reset_value = 16'h07D0;
            7'h11: reset_value = 16'h0190;
            7'h12: reset_value = 16'h0010;
            7'h13: reset_value = 16'h0001;
            7'h14: reset_value = 16'h0001;
            7'h15: reset_value = 16'h0A00;
            7'h16: reset_value = 16'h0100;
            default: reset_value = 16'h0000;
        endcase
    endfunction

    function automatic [15:0] write_mask(input [6:0] address);
        if (address >= REG_SLOT_MAP && address < REG_SLOT_MAP + CHANNELS)
            write_mask = 16'h00FF;
        else
            case (address)
                7'h01: write_mask = 16'h0033;
                7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E: write_mask = 16'hFFFF;
                7'h0F: write_mask = 16'h00FF;
                7'h10: write_mask = 16'h07FF;
                7'h11: write_mask = 16'h01FF;
                7'h12: write_mask = 16'hFFFF;
                7'h13: write_mask = 16'h000F;
                7'h14: write_mask = 16'h0001;
                7'h15, 7'h16: write_mask = 16'hFFFF;
                default: write_mask = 16'h0000;
            endcase
    endfunction

    task automatic run_spi();
        integer    a;
        integer    n;
        reg [15:0] pattern;
        reg [15:0] data;

        // shortest reset, first access at the earliest time
        power_on_delay();
        pulse_reset(500.0);
        #(100.0);
        expect_register(REG_ID, 16'hEC32, "first access after reset");

        for (a = 0; a < 128; a = a + 1)
            expect_register(a[6:0], reset_value(a[6:0]), "reset value");

        // each register written and read back at once, with the TDM port held for the slot map
        spi_write(REG_CONTROL, 16'h0001);
        for (a = 0; a < 128; a = a + 1) begin
            if (a != REG_CONTROL && a != REG_BIST_START && a != REG_IRQ_STATUS) begin
                pattern = 16'hA5C3 ^ (a * 16'h0101);
                spi_write(a[6:0], pattern);
                expect_register(a[6:0], (pattern & write_mask(a[6:0])) | (reset_value(a[6:0]) & ~write_mask(a[6:0])),
                                "read-back");
                spi_write(a[6:0], ~pattern);
                expect_register(a[6:0], (~pattern & write_mask(a[6:0])) | (reset_value(a[6:0]) & ~write_mask(a[6:0])),
                                "read-back");
                spi_write(a[6:0], reset_value(a[6:0]));
            end
        end
        spi_write(REG_CONTROL, 16'h0033);
        expect_register(REG_CONTROL, 16'h0033, "read-back");
        spi_write(REG_CONTROL, 16'hFFCC);
        expect_register(REG_CONTROL, 16'h0000, "read-back");
        spi_write(REG_IRQ_STATUS, 16'hFFFF);
        expect_register(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS with nothing pending");
        expect_register(REG_BIST_START, 16'h0000, "write-only BIST_START");

        // writes cut short by spi_cs_n, each followed by a good transfer after the shortest gap
        spi_write(REG_MU, 16'h1357);
        for (n = 1; n < 24; n = n + 1) begin
            spi_transfer(1'b0, REG_MU, 16'h2468, n, data);
            expect_register(REG_MU, 16'h1357, $sformatf("write cut after %0d bits", n));
        end
        for (n = 1; n < 32; n = n + 1) begin
            spi_transfer(1'b1, REG_MU, 16'h0000, n, data);
            spi_write(REG_MU, 16'h1357 ^ n[15:0]);
            expect_register(REG_MU, 16'h1357 ^ n[15:0], $sformatf("read cut after %0d bits", n));
        end

        // a reset in mid-transfer leaves the reset values
        fork
            spi_write(REG_MU, 16'h7777);
            begin
                #(800.0);
                pulse_reset(500.0);
            end
        join
        #(100.0);
        expect_register(REG_MU, 16'h4000, "write cut by rst_n");
    endtask

    // resets of each domain, alone and together, at random cycles
    task automatic run_resets();
        integer    d;
        integer    t;
        integer    b;
        real       edge_time;
        reg [15:0] data;

        start_case();
        wait_position(first_pulse + 4, 100);

        // core datapath reset set in a frame handover, shortest length
        t = frame_now + 1;
        case_base = t;
        resume_mode = EXPECT_CASE;
        d = random_range(-4, 12);
        spi_write_at(pulse_time(t) + d * period_ns + random_range(0, 9) * 1.0, REG_CONTROL, 16'h0002);
        abandon_frames();
        spi_write(REG_CONTROL, 16'h0000);
        set_modes(t + 2, EXPECT_CASE);
        wait_position(t + 4, 100);

        // core datapath reset set in mid-processing, cleared just ahead of a handover
        t = frame_now + 1;
        wait_position(t - 1, 900);
        case_base = t;
        b = random_range(40, 300);
        edge_time = pulse_time(t + 1) - (8 + random_range(0, 3)) * period_ns - 2.0;
        wait_position(t, b);
        spi_write(REG_CONTROL, 16'h0002);
        abandon_frames();
        spi_write_at(edge_time, REG_CONTROL, 16'h0000);
        set_modes(t + 2, EXPECT_CASE);
        wait_position(t + 4, 100);

        // TDM port reset set in a frame handover, shortest length
        t = frame_now + 1;
        resume_mode = EXPECT_ROUT;
        d = random_range(-4, 12);
        spi_write_at(pulse_time(t) + d * period_ns + random_range(0, 9) * 1.0, REG_CONTROL, 16'h0001);
        spi_write(REG_CONTROL, 16'h0000);
        wait_position(t + 4, 100);

        // core datapath reset in each core cycle of a frame handover
        for (d = -2; d < 10; d = d + 1) begin
            t = frame_now + 1;
            edge_time = pulse_time(t) + d * period_ns + random_range(0, 9) * 1.0;
            spi_write_at(edge_time, REG_CONTROL, 16'h0002);
            spi_write(REG_CONTROL, 16'h0000);
            frame_mode[t + 1] = EXPECT_NONE;
            set_modes(t + 2, EXPECT_ROUT);
            wait_position(t + 1, 100);
        end
        wait_position(frame_now + 2, 100);

        // both soft resets, released for a frame pulse at the earliest cycle
        t = frame_now + 1;
        edge_time = pulse_time(t + 1) - 8 * period_ns - TDM_RELEASE_EDGES * tdm_ns - random_range(1, 30) * 1.0;
        spi_write_at(edge_time - 24.5 * sclk_ns - 102.0, REG_CONTROL, 16'h0003);
        case_base = t + 1;
        resume_mode = EXPECT_CASE;
        spi_write_at(edge_time, REG_CONTROL, 16'h0000);
        wait_position(t + 5, 100);
        check_no_overrun();

        // rst_n in each core cycle after the 24th edge of a write
        for (d = 0; d < 10; d = d + 1) begin
            edge_time = $realtime + 200.0 + 23.5 * sclk_ns;
            fork
                spi_write_at(edge_time, REG_MU, 16'h1234 + d[15:0]);
                begin
                    wait_until(edge_time + d * period_ns + random_range(0, 9) * 1.0);
                    pulse_reset(500.0);
                end
            join
            wait_until(reset_fall_time + 600.0);
            expect_register(REG_ID, 16'hEC32, "first access after rst_n");
            expect_register(REG_MU, 16'h4000, "write overtaken by rst_n");
            expect_register(REG_CONTROL, 16'h0000, "CONTROL after rst_n");
        end

        // rst_n in the dummy byte of a read
        #(100.0);
        edge_time = $realtime;
        fork
            spi_transfer(1'b1, REG_MU, 16'h0000, 16, data);
            begin
                wait_until(edge_time + random_range(8, 15) * sclk_ns + random_range(0, 9) * 1.0);
                pulse_reset(500.0);
            end
        join
        wait_until(reset_fall_time + 600.0);
        expect_register(REG_MU, 16'h4000, "read after rst_n");

        // configured again while frames run
        restart_case();
        wait_position(case_base + 4, 100);

        // rst_n in a frame handover, with both soft resets set and a read cut short
        t = frame_now + 1;
        spi_write(REG_CONTROL, 16'h0003);
        edge_time = pulse_time(t) + random_range(0, 6) * period_ns + random_range(0, 9) * 1.0;
        wait_until(edge_time - 12 * sclk_ns);
        fork
            spi_transfer(1'b1, REG_ENABLE_LO, 16'h0000, 16, data);
            begin
                wait_until(edge_time);
                pulse_reset(500.0);
            end
        join
        wait_until(reset_fall_time + 600.0);
        expect_register(REG_ID, 16'hEC32, "first access after rst_n");
        expect_register(REG_CONTROL, 16'h0000, "CONTROL after rst_n");
        expect_register(REG_ENABLE_LO, 16'h0000, "ENABLE_LO after rst_n");

        restart_case();
        wait_position(case_base + 5, 100);

        // a write cut short by spi_cs_n, then a good one after the shortest gap
        spi_transfer(1'b0, REG_CONTROL, 16'h0030, random_range(1, 23), data);
        expect_register(REG_CONTROL, 16'h0000, "write cut by spi_cs_n");
        spi_write(REG_CONTROL, 16'h0030);
        expect_register(REG_CONTROL, 16'h0030, "write after a cut transfer");
        spi_write(REG_CONTROL, 16'h0000);
        wait_position(frame_now + 2, 100);
        check_no_overrun();
    endtask

    // resets in each cycle of the clock-domain transfers, and the first frame pulse after each TDM reset
    task automatic run_reset_cycles();
        integer    d;
        integer    t;
        integer    release_edge;
        real       edge_time;
        reg [15:0] data;

        start_case();
        wait_position(first_pulse + 4, 100);

        // TDM port reset in each core cycle of a frame handover, shortest length
        resume_mode = EXPECT_ROUT;
        for (d = -2; d < 10; d = d + 1) begin
            t = frame_now + 1;
            spi_write_at(pulse_time(t) + d * period_ns + random_range(0, 9) * 1.0, REG_CONTROL, 16'h0001);
            spi_write(REG_CONTROL, 16'h0000);
            wait_position(t + 3, 100);
        end
        check_no_overrun();

        // TDM port reset in each bit period around the send decision at bit period SEND_BIT
        for (d = -3; d < 4; d = d + 1) begin
            t = frame_now + 1;
            edge_time = pulse_time(t) - (FRAME_BITS - SEND_BIT + 1 - d) * tdm_ns + random_range(0, 20) * 1.0;
            spi_write_at(edge_time, REG_CONTROL, 16'h0001);
            spi_write(REG_CONTROL, 16'h0000);
            wait_position(t + 3, 100);
        end
        check_no_overrun();

        // core datapath reset in each core cycle around the send decision, so that the frame complete flag is
        // cleared while the TDM side takes it
        for (d = -6; d < 6; d = d + 1) begin
            t = frame_now + 1;
            frame_mode[t] = EXPECT_NONE;
            frame_mode[t + 1] = EXPECT_NONE;
            set_modes(t + 2, EXPECT_ROUT);
            edge_time = pulse_time(t) - (FRAME_BITS - SEND_BIT) * tdm_ns + d * period_ns + random_range(0, 9) * 1.0;
            spi_write_at(edge_time, REG_CONTROL, 16'h0002);
            spi_write(REG_CONTROL, 16'h0000);
            wait_position(t + 2, 100);
        end
        check_no_overrun();

        // TDM port reset alone, cleared by writes in each of the eight core cycles before the latest write that
        // still lets the next frame pulse start reception
        for (d = 0; d < 8; d = d + 1) begin
            t = frame_now + 1;
            edge_time = pulse_time(t) - (TDM_RELEASE_EDGES - 1) * tdm_ns - (WRITE_CYCLES + d) * period_ns
                      - random_range(0, 5) * 1.0;
            spi_write_at(edge_time - 24.5 * sclk_ns - 102.0, REG_CONTROL, 16'h0001);
            spi_write_at(edge_time, REG_CONTROL, 16'h0000);
            wait_position(t + 2, 100);
        end
        check_no_overrun();

        // rst_n asserted, then released, in each core cycle of a frame handover, shortest length. The next
        // frame pulse must start reception and the one after it must hand a frame over.
        for (d = -2; d < 10; d = d + 1) begin
            for (release_edge = 0; release_edge < 2; release_edge = release_edge + 1) begin
                t = frame_now + 1;
                edge_time = pulse_time(t) + d * period_ns + random_range(0, 9) * 1.0 - release_edge * 500.0;
                wait_until(edge_time);
                pulse_reset(500.0);
                wait_until(reset_fall_time + 600.0);
                expect_register(REG_ID, 16'hEC32, "first access after rst_n");
                wait_position(t + 1, 200);
                expect_register(REG_FRAME_CYCLES, 16'h0000, "first frame pulse after rst_n");
                wait_position(t + 2, 200);
                spi_read(REG_FRAME_CYCLES, data);
                if (data == 16'h0000)
                    fail("no frame handed over at the second frame pulse after rst_n");
            end
        end

        // rst_n in each core cycle after the eighth edge of a read, while the register value crosses to the SPI
        // side
        for (d = 0; d < 10; d = d + 1) begin
            #(200.0);
            edge_time = $realtime + 7.5 * sclk_ns;
            fork
                spi_transfer(1'b1, REG_MU, 16'h0000, 16, data);
                begin
                    wait_until(edge_time + d * period_ns + random_range(0, 9) * 1.0);
                    pulse_reset(500.0);
                end
            join
            wait_until(reset_fall_time + 600.0);
            expect_register(REG_MU, 16'h4000, "read after rst_n");
            expect_register(REG_ID, 16'hEC32, "read after rst_n");
        end

        // rst_n released so that a frame pulse is sampled at the first tdm_clk edge after the TDM port leaves
        // reset, which starts reception, so that the next pulse hands a frame over
        t = frame_now + 2;
        edge_time = pulse_time(t) - (TDM_RELEASE_EDGES - 1) * tdm_ns - random_range(1, 20) * 1.0;
        wait_until(edge_time - 500.0);
        pulse_reset(500.0);
        wait_position(t, 200);
        expect_register(REG_FRAME_CYCLES, 16'h0000, "frame pulse at the first edge after rst_n");
        wait_position(t + 1, 300);
        spi_read(REG_FRAME_CYCLES, data);
        if (data == 16'h0000)
            fail("no frame handed over at the frame pulse after the first edge out of rst_n");

        // configured again and played while frames run
        restart_case();
        wait_position(case_base + 5, 100);
        check_no_overrun();
    endtask

    task automatic finish_run();
        $display("%0d codes compared, %0d errors", compared, errors);
        if (case_name != "" && compared == 0)
            fail_summary("no code was compared");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    // watchdog
    initial begin : watchdog
        real limit;
        #1;
        limit = (case_frames + (test_name == "reset_cycles" ? 240 : 60)) * FRAME_BITS * tdm_ns + 2.0e6;
        #(limit);
        fail("watchdog expired");
        finish_run();
    end

    initial begin : main
        integer t;

        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        if ($value$plusargs("tdm_ns=%f", tdm_ns)) begin
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        if ($value$plusargs("frames=%d", case_frames)) begin
        end
        if ($value$plusargs("error_lines=%d", error_lines)) begin
        end
        noise = noise ^ (seed * 32'h9E37_79B9);
        clk_phase = 1.0 + (random_word() % 900) / 100.0;

        mirror_reset();
        for (t = 0; t < MAX_FRAMES; t = t + 1) begin
            frame_mode[t] = EXPECT_NONE;
            frame_checked[t] = 1'b1;
            pass_mask[t] = 32'd0;
            skip_mask[t] = 32'd0;
            source_frame[t] = -1;
        end
        clear_expectations();
        if (case_name != "")
            load_case();

        if (test_name == "spi")
            run_spi();
        else if (test_name == "resets")
            run_resets();
        else if (test_name == "reset_cycles")
            run_reset_cycles();
        else if (case_name != "")
            run_case();
        else
            fail($sformatf("test %s needs +case", test_name));
        finish_run();
    end

endmodule
