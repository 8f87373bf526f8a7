`timescale 1ns/1ps

module overrun_tb;

    // tdm_clk runs at the core clock's period, so that a line bit is a core cycle and the frame pulse can be placed
    // in any core cycle
    localparam real PERIOD_NS = 9.615;
    localparam real CLK_PHASE = 1.0;
    localparam real TDM_PHASE = 4.0;
    localparam real SCLK_NS = 50.0;
    localparam real RESET_NS = 1000.0;
    localparam real TIMEOUT_NS = 2.0e6;

    localparam [6:0] REG_CONTROL = 7'h01;
    localparam [6:0] REG_ENABLE_LO = 7'h08;
    localparam [6:0] REG_SLOT_MAP = 7'h20;

    // channels 4 to 6 on slots 0 to 2, with no suppressor block in the first frames after a reset
    localparam integer FIRST_CHANNEL = 4;
    localparam integer CHANNELS = 3;
    localparam integer SHORTEST_FRAME = 64;

    localparam integer MAX_FRAMES = 256;
    localparam [7:0] SIN_MARK = 8'h5A;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SWEEP = 2'd1;

    // pins
    reg        clk = 1'b0;
    reg        tdm_clk = 1'b0;
    reg        rst_n = 1'b1;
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
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    // sequencer registers, observed only
    // In the netlist turn_start, dt_read and phase[0] are one flip-flop whose output net is dt_read, and turn_channel
    // is merged with dt_channel in the same way.
`ifdef GATE
    wire [1:0] seq_state = {dut.\u_dt_seq.state[1] , dut.\u_dt_seq.state[0] };
    wire       seq_pending = dut.\u_dt_seq.pending_frame ;
    wire       handover = dut.frame_start;
    wire       turn_start = dut.dt_read;
    wire [4:0] turn_channel = {dut.\dt_channel[4] , dut.\dt_channel[3] , dut.\dt_channel[2] , dut.\dt_channel[1] ,
                               dut.\dt_channel[0] };
    wire [7:0] turn_rin = {dut.\turn_rin[7] , dut.\turn_rin[6] , dut.\turn_rin[5] , dut.\turn_rin[4] ,
                           dut.\turn_rin[3] , dut.\turn_rin[2] , dut.\turn_rin[1] , dut.\turn_rin[0] };
    wire [7:0] turn_sin = {dut.\turn_sin[7] , dut.\turn_sin[6] , dut.\turn_sin[5] , dut.\turn_sin[4] ,
                           dut.\turn_sin[3] , dut.\turn_sin[2] , dut.\turn_sin[1] , dut.\turn_sin[0] };
`else
    wire [1:0] seq_state = dut.u_dt_seq.state;
    wire       seq_pending = dut.u_dt_seq.pending_frame;
    wire       handover = dut.u_tdm_port.frame_start;
    wire       turn_start = dut.u_dt_seq.turn_start;
    wire [4:0] turn_channel = dut.u_dt_seq.turn_channel;
    wire [7:0] turn_rin = dut.u_dt_seq.turn_rin;
    wire [7:0] turn_sin = dut.u_dt_seq.turn_sin;
`endif

    integer    errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        $display("FAIL: %s", text);
    endtask

    // clocks
    initial begin : core_clock
        integer n;
        n = 0;
        forever begin
            #(CLK_PHASE + n * PERIOD_NS - $realtime) clk = 1'b1;
            #(CLK_PHASE + (n + 0.5) * PERIOD_NS - $realtime) clk = 1'b0;
            n = n + 1;
        end
    end

    initial begin : line_clock
        integer n;
        n = 0;
        forever begin
            #(TDM_PHASE + n * PERIOD_NS - $realtime) tdm_clk = 1'b1;
            #(TDM_PHASE + (n + 0.5) * PERIOD_NS - $realtime) tdm_clk = 1'b0;
            n = n + 1;
        end
    end

    // line driver
    // Every slot of frame f carries Rin code f and Sin code f ^ SIN_MARK, so a turn's codes name the frame it read.
    integer    line_bit = 0;
    integer    pulse_bit = -1;
    integer    frame_now = 0;
    integer    frame_first = 0;

    always @(negedge tdm_clk) begin : line
        integer    position;
        reg [7:0]  code;

        line_bit = line_bit + 1;
        tdm_fs = 1'b0;
        if (line_bit == pulse_bit) begin
            tdm_fs = 1'b1;
            frame_now = frame_now + 1;
            frame_first = line_bit;
        end
        position = 7 - ((line_bit - frame_first) % 8);
        code = frame_now[7:0];
        tdm_rin = code[position];
        code = code ^ SIN_MARK;
        tdm_sin = code[position];
    end

    // a pulse at a line bit, which starts frame frame_now + 1 and hands frame_now over
    task automatic pulse_at(input integer target);
        if (target <= line_bit + 1) begin
            fail($sformatf("bench schedule missed line bit %0d at %0d", target, line_bit));
            target = line_bit + 2;
        end
        if (target - frame_first < SHORTEST_FRAME) begin
            fail($sformatf("frame %0d would end before its slots, after %0d bits", frame_now, target - frame_first));
            target = frame_first + SHORTEST_FRAME;
        end
        if (frame_now + 1 >= MAX_FRAMES)
            fail("more frames than the 8-bit frame numbers can tell apart");
        pulse_bit = target;
        wait (line_bit >= target);
    endtask

    // the earliest pulse that leaves the bench time to schedule it and the frame on the line its slots
    function automatic integer soon();
        soon = (line_bit + 16 > frame_first + SHORTEST_FRAME) ? line_bit + 16 : frame_first + SHORTEST_FRAME;
    endfunction

    // sequencer monitor, sampled at the falling edge of clk, between register updates
    reg [1:0]  state_before = IDLE;
    reg        pending_before = 1'b0;
    integer    handovers = 0;
    integer    handover_bit = -1;
    integer    takes = 0;
    integer    take_bit = -1;
    integer    waiting_takes = 0;
    integer    waiting_take_bit = -1;
    integer    coincident_takes = 0;
    integer    idle_bit = -1;
    integer    idle_cycles = 0;
    integer    turns = 0;
    integer    first_turn_bit = -1;
    integer    last_turn_bit = -1;
    integer    last_frame [0:31];
    integer    frame_before [0:31];
    reg        watching = 1'b0;

    // per-channel order of the frames that turns read
    task automatic check_turn(input [4:0] channel, input [7:0] rin, input [7:0] sin);
        integer    frame;
        integer    earlier;
        string     skipped;

        frame = rin;
        earlier = frame_before[channel];
        turns = turns + 1;
        if (first_turn_bit < 0)
            first_turn_bit = line_bit;
        last_turn_bit = line_bit;
        if ((^{channel, rin, sin}) === 1'bx) begin
            fail($sformatf("turn with unknown channel or codes (channel %b, Rin %b, Sin %b)", channel, rin, sin));
        end else if (channel < FIRST_CHANNEL || channel >= FIRST_CHANNEL + CHANNELS) begin
            fail($sformatf("turn of disabled channel %0d", channel));
        end else if ((rin ^ SIN_MARK) != sin) begin
            fail($sformatf("channel %0d read Rin of frame %0d with Sin of frame %0d", channel, rin, sin ^ SIN_MARK));
        end else if (frame == last_frame[channel]) begin
            skipped = "";
            if (earlier >= 0 && frame - earlier == 2)
                skipped = $sformatf(", frame %0d skipped", earlier + 1);
            else if (earlier >= 0 && frame - earlier > 2)
                skipped = $sformatf(", frames %0d to %0d skipped", earlier + 1, frame - 1);
            fail($sformatf("frame %0d processed twice on channel %0d%s", frame, channel, skipped));
        end else if (frame < last_frame[channel]) begin
            fail($sformatf("frame %0d processed after frame %0d on channel %0d", frame, last_frame[channel], channel));
        end else begin
            frame_before[channel] = last_frame[channel];
            last_frame[channel] = frame;
        end
    endtask

    always @(negedge clk) begin : monitor
        if (watching) begin
            if (handover === 1'b1) begin
                handovers = handovers + 1;
                handover_bit = line_bit;
            end

            // A take is the cycle before the first SWEEP cycle. The waiting frame's take meets the case when the
            // read bank moves at its end, which is frame_start in the first SWEEP cycle.
            if (state_before == IDLE && seq_state == SWEEP) begin
                takes = takes + 1;
                take_bit = line_bit - 1;
                if (pending_before) begin
                    waiting_takes = waiting_takes + 1;
                    if (waiting_take_bit < 0)
                        waiting_take_bit = take_bit;
                    if (handover === 1'b1)
                        coincident_takes = coincident_takes + 1;
                end
            end

            if (seq_state === IDLE && seq_pending === 1'b0 && handover === 1'b0) begin
                if (idle_cycles == 0)
                    idle_bit = line_bit;
                idle_cycles = idle_cycles + 1;
            end else begin
                idle_cycles = 0;
            end

            if (turn_start === 1'b1)
                check_turn(turn_channel, turn_rin, turn_sin);
            else if (turn_start !== 1'b0)
                fail("turn_start unknown");
        end
        state_before = seq_state;
        pending_before = seq_pending;
    end

    // the handover of the last pulse, then the sequencer idle with nothing waiting
    task automatic wait_idle(input integer handed_over);
        wait (handovers >= handed_over);
        wait (idle_cycles >= 8);
    endtask

    // spi mode 0 write
    task automatic spi_write(input [6:0] address, input [15:0] data);
        reg [23:0] bits;
        integer    i;

        bits = {1'b0, address, data};
        spi_cs_n = 1'b0;
        spi_mosi = bits[23];
        #(SCLK_NS / 2.0);
        for (i = 0; i < 24; i = i + 1) begin
            spi_sclk = 1'b1;
            #(SCLK_NS / 2.0);
            spi_sclk = 1'b0;
            if (i < 23)
                spi_mosi = bits[22 - i];
            #(SCLK_NS / 2.0);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #200;
    endtask

    // core datapath reset, so that every trial starts from the same frame count and fresh channels
    task automatic datapath_reset;
        spi_write(REG_CONTROL, 16'h0002);
        spi_write(REG_CONTROL, 16'h0000);
        repeat (16) @(negedge clk);
    endtask

    // timing of a frame taken from idle, relative to its handover
    integer    first_turn_after = -1;
    integer    last_turn_after = -1;
    integer    idle_after = -1;
    integer    trials = 0;

    task automatic calibrate;
        integer first;
        integer h;

        first = frame_now;
        h = handovers;
        first_turn_bit = -1;
        pulse_at(soon());
        wait_idle(h + 1);
        first_turn_after = first_turn_bit - handover_bit;
        last_turn_after = last_turn_bit - handover_bit;
        idle_after = idle_bit - handover_bit;
        $display({"calibration: frame %0d handed over %0d cycles after its pulse, turns from %0d to %0d and idle %0d ",
                  "cycles after the handover"}, first, handover_bit - pulse_bit, first_turn_after, last_turn_after,
                 idle_after);
        if (first_turn_bit < 0 || last_turn_after <= first_turn_after || idle_after <= last_turn_after + SHORTEST_FRAME)
            fail("calibration frame has fewer than two turns or too short a tail");

        // three more frames, each handed over once the one before has ended
        repeat (3) begin
            h = handovers;
            pulse_at(soon());
            wait_idle(h + 1);
        end
        end_trial(first + 3);
    endtask

    // One trial: frame A taken from idle, frame B handed over after A's last turn and so waiting, and frame C handed
    // over with its frame_start offset cycles after the first SWEEP cycle of the waiting B. Frame D follows once the
    // sequencer is idle.
    task automatic trial(input integer offset, input string label);
        integer first;
        integer pulse_a;
        integer handover_a;
        integer pulse_b;
        integer pulse_c;
        integer handover_c;
        integer latency;
        integer h;
        integer coincident_before;
        string  note;

        first = frame_now;
        coincident_before = coincident_takes;
        waiting_take_bit = -1;
        h = handovers;

        pulse_a = soon();
        pulse_at(pulse_a);
        wait (handovers >= h + 1);
        handover_a = handover_bit;

        // B waits for A, and its handover gives the latency from pulse to frame_start while the core clock runs
        pulse_b = handover_a + (last_turn_after + idle_after) / 2 - (handover_a - pulse_a);
        pulse_at(pulse_b);
        wait (handovers >= h + 2);
        latency = handover_bit - pulse_b;

        // C, timed from the cycle in which the waiting B is taken
        pulse_c = handover_a + idle_after + 1 + offset - latency;
        if (pulse_c - pulse_b < SHORTEST_FRAME)
            fail($sformatf("offset %0d leaves frame %0d shorter than %0d bits", offset, first + 1, SHORTEST_FRAME));
        pulse_at(pulse_c);
        wait (handovers >= h + 3);
        handover_c = handover_bit;
        wait_idle(h + 3);
        note = (coincident_takes > coincident_before) ? ", in the first SWEEP cycle" : "";
        if (waiting_take_bit < 0)
            fail($sformatf("offset %0d: frame %0d was never taken as a waiting frame", offset, first + 1));
        else if (handover_c - waiting_take_bit != offset + 1)
            fail($sformatf("offset %0d: frame_start of frame %0d missed its cycle by %0d", offset, first + 2,
                           handover_c - waiting_take_bit - offset - 1));
        else
            $display({"offset %0d%s: frame %0d taken waiting %0d cycles after the handover of frame %0d, ",
                      "frame_start of frame %0d in take cycle %s%0d%s"}, offset, label, first + 1,
                     waiting_take_bit - handover_a, first, first + 2, (handover_c < waiting_take_bit) ? "- " : "+ ",
                     (handover_c < waiting_take_bit) ? waiting_take_bit - handover_c : handover_c - waiting_take_bit,
                     note);

        h = handovers;
        pulse_at(soon());
        wait_idle(h + 1);
        end_trial(first + 3);
    endtask

    // every channel has read the trial's last frame, then a reset for the next trial
    task automatic end_trial(input integer last);
        integer c;
        trials = trials + 1;
        for (c = FIRST_CHANNEL; c < FIRST_CHANNEL + CHANNELS; c = c + 1)
            if (last_frame[c] != last)
                fail($sformatf("frame %0d not processed on channel %0d, which last read frame %0d", last, c,
                               last_frame[c]));
        datapath_reset;
    endtask

    initial begin : watchdog
        #(TIMEOUT_NS);
        fail("watchdog expired");
        $display("overrun handover: FAIL, watchdog expired after %0d trials", trials);
        $finish;
    end

    initial begin : main
        integer c;
        integer offset;
        integer first_offset;
        integer last_offset;

        for (c = 0; c < 32; c = c + 1) begin
            last_frame[c] = -1;
            frame_before[c] = -1;
        end

        // reset with both clocks running, then the slot map and enables
        #(3.0 * PERIOD_NS);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        #200;
        for (c = 0; c < CHANNELS; c = c + 1)
            spi_write(REG_SLOT_MAP + FIRST_CHANNEL + c, 16'h0080 | c);
        spi_write(REG_ENABLE_LO, ((1 << CHANNELS) - 1) << FIRST_CHANNEL);
        watching = 1'b1;

        // the first pulse after reset only starts reception
        pulse_at(soon());

        // offsets around the first SWEEP cycle, then the turns of the waiting frame
        if (!$value$plusargs("first_offset=%d", first_offset))
            first_offset = -2;
        if (!$value$plusargs("last_offset=%d", last_offset))
            last_offset = 2;
        calibrate;
        for (offset = first_offset; offset <= last_offset; offset = offset + 1)
            trial(offset, "");
        trial((first_turn_after + last_turn_after) / 2 - 1, " (between the turns)");
        trial(last_turn_after - 2, " (in the last launch cycle)");
        trial(last_turn_after - 1, " (after the last launch)");

        $display("%0d trials, %0d turns, %0d takes, %0d of a waiting frame, %0d of them with frame_start in the %s",
                 trials, turns, takes, waiting_takes, coincident_takes, "first SWEEP cycle");
        if (coincident_takes == 0)
            fail("no take of a waiting frame met a handover in the same cycle");
        if (errors == 0)
            $display("overrun handover: PASS");
        else if (errors == 1)
            $display("overrun handover: FAIL, 1 failed check");
        else
            $display("overrun handover: FAIL, %0d failed checks", errors);
        $finish;
    end

endmodule
