module gate_activity_instance;

    // names every clock gate that the simulator elaborated, to be matched against the monitor's groups
    final
        $display("GATE_ACTIVITY INSTANCE %m");

endmodule

module gate_activity_window (
    input integer first_pulse,
    input integer frame_now
);

    // Counting covers the whole run, or with +gate_window_frames=N the frames that the power figures use,
    // from the second frame pulse after the case starts.
    integer frames = 0;
    logic   counting = 1'b1;

    initial begin
        if ($value$plusargs("gate_window_frames=%d", frames)) begin
            counting = 1'b0;
            wait (first_pulse >= 0);
            wait (frame_now >= first_pulse + 2);
            counting = 1'b1;
            wait (frame_now >= first_pulse + 2 + frames);
            counting = 1'b0;
        end
    end

    final
        if (frames > 0)
            $display("GATE_ACTIVITY WINDOW frames %0d to %0d", first_pulse + 2, first_pulse + 2 + frames);
        else
            $display("GATE_ACTIVITY WINDOW whole run");

endmodule

bind ec_clock_gate gate_activity_instance u_gate_activity_instance ();

bind musselshell_tb gate_activity_window u_gate_activity_window (
    .first_pulse (first_pulse),
    .frame_now   (frame_now)
);
