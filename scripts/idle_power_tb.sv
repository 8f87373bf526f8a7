`timescale 1ns/1ps

module idle_power_window (
    input integer first_pulse,
    input integer frame_now,
    input integer errors
);

    integer window_frames = 4;
    integer first_frame;
    string  activity_file = "activity.saif";
    real    window_start;

    // Activity is dumped over whole frames, counted from the second frame pulse after the case starts, when the
    // outputs carry processed frames. The run ends after the window, so the bench's own summary is not printed.
    initial begin
        if ($value$plusargs("window_frames=%d", window_frames)) begin
        end
        if ($value$plusargs("activity=%s", activity_file)) begin
        end

        wait (first_pulse >= 0);
        first_frame = first_pulse + 2;
        wait (frame_now >= first_frame);
        window_start = $realtime;
        $dumpfile(activity_file);
        $dumpvars(0, musselshell_tb.dut);

        wait (frame_now >= first_frame + window_frames);
        $dumpflush;
        $display("WINDOW frames %0d to %0d, %0.1f ns to %0.1f ns, %0d errors", first_frame,
                 first_frame + window_frames, window_start, $realtime, errors);
        $finish;
    end

endmodule

bind musselshell_tb idle_power_window window (
    .first_pulse (first_pulse),
    .frame_now   (frame_now),
    .errors      (errors)
);
