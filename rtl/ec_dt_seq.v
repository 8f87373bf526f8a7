module ec_dt_seq #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        frame_start,

    input  wire [31:0] ch_enable,
    input  wire [31:0] law,
    input  wire [15:0] mu,
    input  wire [15:0] delta,
    input  wire [15:0] power_floor,
    input  wire [7:0]  dt_threshold,
    input  wire [10:0] holdoff,
    input  wire [8:0]  recovery,
    input  wire [15:0] sx_floor,
    input  wire [3:0]  gain_floor,
    input  wire        alc_enable,
    input  wire [15:0] alc_target,
    input  wire [15:0] alc_noise,

    output reg  [4:0]  rd_channel,
    input  wire [7:0]  rd_rin,
    input  wire [7:0]  rd_sin,

    output reg         turn_start,
    output reg  [4:0]  turn_channel,
    output reg         turn_fresh,
    output reg  [7:0]  turn_rin,
    output reg  [7:0]  turn_sin,
    output reg         turn_law,
    output reg  [8:0]  frame_count,
    output reg  [15:0] turn_mu,
    output reg  [15:0] turn_delta,
    output reg  [15:0] turn_floor,
    output reg         adapt_valid,
    output reg         adapt,
    input  wire [31:0] p_active,
    input  wire        can_idle,

    output reg         dt_read,
    output reg  [4:0]  dt_channel,
    input  wire [63:0] dt_gain,

    output reg  [15:0] frame_sx_floor,
    output reg  [3:0]  frame_gain_floor,
    output reg         frame_alc_enable,
    output reg  [15:0] frame_alc_target,
    output reg  [15:0] frame_alc_noise,
    input  wire        out_valid,
    input  wire [4:0]  out_channel,
    input  wire [15:0] out_sample,
    input  wire        sup_idle,

    output reg  [4:0]  wr_channel,
    output reg         sout_we,
    output reg  [7:0]  sout_code,
    output reg         rout_we,
    output reg  [7:0]  rout_code,
    output reg         frame_done,

    input  wire        bist_request,
    output reg         bist_go,
    output reg         bist_pending,
    input  wire        bist_busy,
    input  wire        bist_done,

    output reg         frame_overrun,
    output reg  [15:0] frame_cycles,
    output wire        busy
);

    localparam integer TURN_WAIT = 512 / LANES + 7;

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] SWEEP = 2'd1;
    localparam [1:0] TURNS = 2'd2;
    localparam [1:0] CLOSE = 2'd3;

    reg  [1:0]  state;
    reg         pending_frame;
    reg         bist_frame;
    reg         bist_launch;

    reg  [31:0] enable_q;
    reg  [31:0] law_q;
    reg  [7:0]  threshold_q;
    reg  [10:0] holdoff_q;
    reg  [8:0]  recovery_q;
    reg  [31:0] fresh;

    reg  [4:0]  sweep_index;
    reg  [31:0] remaining;
    reg  [31:0] outstanding;
    reg  [8:0]  turn_wait;
    reg  [15:0] elapsed;

    reg  [3:0]  phase;
    reg  [10:0] hold_now;
    reg  [8:0]  recov_now;
    reg         power_now;
    reg  [10:0] hold_inc;
    reg         hold_hit;
    reg  [8:0]  recov_next;
    reg         recov_live;
    reg  [8:0]  reload_next;
    reg         reload_live;
    reg         near_end;

    wire [351:0] hold_all;
    wire [287:0] recov_all;

    wire        active_bist = bist_busy | bist_go;
    wire        idle_units = can_idle & sup_idle;
    wire        take = (state == IDLE) & (frame_start | pending_frame);
    wire        finish = (state == CLOSE) & idle_units;
    wire        launch_bist = bist_pending & ~active_bist;
    wire        frame_is_bist = bist_pending | active_bist;

    // lowest channel still waiting for its turn
    reg  [4:0]  next_channel;
    integer     c;

    always @(*) begin
        next_channel = 5'd0;
        for (c = 31; c >= 0; c = c - 1)
            if (remaining[c])
                next_channel = c[4:0];
    end

    wire        any_remaining = |remaining;
    wire        launch = (state == TURNS) & any_remaining & (turn_wait == 9'd0);

    wire [31:0] out_mask = 32'd1 << out_channel;
    wire        last_output = out_valid & ((outstanding & ~out_mask) == 32'd0);
    wire        sweep_last = (state == SWEEP) & (sweep_index == 5'd31);

    // gated clocks
    wire        run_clk;
    wire        frame_clk;
    wire        run_enable = (state != IDLE) | take;
    wire        frame_enable = take | finish | bist_done;

    // keeps the trunk clock open, one cycle ahead of every edge that the frame state needs
    assign busy = run_enable | pending_frame | bist_go;

    ec_clock_gate u_run_gate (
        .clk         (clk),
        .enable      (run_enable),
        .test_enable (test_mode),
        .gclk        (run_clk)
    );

    ec_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_enable),
        .test_enable (test_mode),
        .gclk        (frame_clk)
    );

    // frame control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pending_frame <= 1'b0;
            bist_pending <= 1'b0;
            bist_go <= 1'b0;
            frame_overrun <= 1'b0;
        end else begin
            bist_go <= finish & bist_launch;
            frame_overrun <= frame_start & ((state == SWEEP) | (state == TURNS));

            if (take)
                bist_pending <= (bist_pending & ~launch_bist) | bist_request;
            else
                bist_pending <= bist_pending | bist_request;

            // The read bank moves with frame_start, so turns that start after it read the new frame. A frame handed
            // over while turns remain is therefore read by those turns and never taken again; only one that comes
            // once every turn has started waits for the next take. Each channel's state sees each frame at most
            // once, and in order.
            if (take)
                pending_frame <= 1'b0;
            else if (frame_start & (state != IDLE) & ~any_remaining)
                pending_frame <= 1'b1;

            case (state)
                IDLE: begin
                    if (take)
                        state <= SWEEP;
                end
                SWEEP: begin
                    if (sweep_last)
                        state <= (outstanding == 32'd0) ? CLOSE : TURNS;
                end
                TURNS: begin
                    if (last_output)
                        state <= CLOSE;
                end
                default: begin
                    if (idle_units)
                        state <= IDLE;
                end
            endcase
        end
    end

    // frame snapshot and fresh flags
    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 32'd0;
            law_q <= 32'd0;
            threshold_q <= 8'd0;
            holdoff_q <= 11'd0;
            recovery_q <= 9'd0;
            turn_mu <= 16'd0;
            turn_delta <= 16'd0;
            turn_floor <= 16'd0;
            frame_sx_floor <= 16'd0;
            frame_gain_floor <= 4'd0;
            frame_alc_enable <= 1'b0;
            frame_alc_target <= 16'd0;
            frame_alc_noise <= 16'd0;
            frame_count <= 9'd0;
            bist_frame <= 1'b0;
            bist_launch <= 1'b0;
            fresh <= {32{1'b1}};
        end else begin
            if (take) begin
                enable_q <= ch_enable;
                law_q <= law;
                threshold_q <= dt_threshold;
                holdoff_q <= holdoff;
                recovery_q <= recovery;
                turn_mu <= mu;
                turn_delta <= delta;
                turn_floor <= power_floor;
                frame_sx_floor <= sx_floor;
                frame_gain_floor <= gain_floor;
                frame_alc_enable <= alc_enable;
                frame_alc_target <= alc_target;
                frame_alc_noise <= alc_noise;
                frame_count <= frame_count + 9'd1;
                bist_frame <= frame_is_bist;
                bist_launch <= launch_bist;
            end

            if (bist_done)
                fresh <= {32{1'b1}};
            else if (take)
                fresh <= fresh | (ch_enable & ~enable_q);
            else if (finish & ~bist_frame)
                fresh <= fresh & ~enable_q;
        end
    end

    // sweep and turn launch
    always @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_channel <= 5'd0;
            sweep_index <= 5'd0;
            remaining <= 32'd0;
            outstanding <= 32'd0;
            turn_wait <= 9'd0;
            elapsed <= 16'd0;
            frame_cycles <= 16'd0;
            turn_start <= 1'b0;
            dt_read <= 1'b0;
            turn_channel <= 5'd0;
            dt_channel <= 5'd0;
            turn_fresh <= 1'b0;
            turn_law <= 1'b0;
            turn_rin <= 8'd0;
            turn_sin <= 8'd0;
        end else begin
            turn_start <= launch;
            dt_read <= launch;

            if (take) begin
                sweep_index <= 5'd0;
                rd_channel <= 5'd0;
                remaining <= frame_is_bist ? 32'd0 : ch_enable;
                outstanding <= frame_is_bist ? 32'd0 : ch_enable;
                turn_wait <= 9'd0;
                elapsed <= 16'd1;
            end else begin
                if (elapsed != 16'hffff)
                    elapsed <= elapsed + 16'd1;

                if (state == SWEEP) begin
                    sweep_index <= sweep_index + 5'd1;
                    rd_channel <= sweep_last ? next_channel : sweep_index + 5'd1;
                end else begin
                    rd_channel <= next_channel;
                end

                if (launch) begin
                    remaining[next_channel] <= 1'b0;
                    turn_wait <= TURN_WAIT[8:0];
                end else if (turn_wait != 9'd0) begin
                    turn_wait <= turn_wait - 9'd1;
                end

                if (out_valid)
                    outstanding[out_channel] <= 1'b0;
            end

            if (launch) begin
                turn_channel <= next_channel;
                dt_channel <= next_channel;
                turn_fresh <= fresh[next_channel];
                turn_law <= law_q[next_channel];
                turn_rin <= rd_rin;
                turn_sin <= rd_sin;
            end

            if ((sweep_last & (outstanding == 32'd0)) | ((state == TURNS) & last_output))
                frame_cycles <= (elapsed == 16'hffff) ? elapsed : elapsed + 16'd1;
        end
    end

    // double-talk decision
    reg  [7:0]  gain_sum;
    integer     k;

    always @(*) begin
        gain_sum = 8'd0;
        for (k = 0; k < 16; k = k + 1)
            gain_sum = gain_sum + {4'd0, dt_gain[4*k +: 4]};
    end

    wire        step_up = near_end & power_now;
    wire        reload = step_up & hold_hit;
    wire        live = reload ? reload_live : recov_live;
    wire [10:0] hold_plus = hold_now + 11'd1;
    wire [10:0] hold_new = (step_up & ~hold_hit) ? hold_inc : 11'd0;
    wire [8:0]  recov_new = reload ? reload_next : recov_next;

    always @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 4'd0;
            hold_now <= 11'd0;
            recov_now <= 9'd0;
            power_now <= 1'b0;
            hold_inc <= 11'd0;
            hold_hit <= 1'b0;
            recov_next <= 9'd0;
            recov_live <= 1'b0;
            reload_next <= 9'd0;
            reload_live <= 1'b0;
            near_end <= 1'b0;
            adapt_valid <= 1'b0;
            adapt <= 1'b0;
        end else begin
            phase <= {phase[2:0], launch};

            if (phase[0]) begin
                hold_now <= turn_fresh ? 11'd0 : hold_all[11 * turn_channel +: 11];
                recov_now <= turn_fresh ? 9'd0 : recov_all[9 * turn_channel +: 9];
                power_now <= p_active[turn_channel];
            end

            if (phase[1]) begin
                hold_inc <= hold_plus;
                hold_hit <= hold_plus >= holdoff_q;
                recov_next <= (recov_now != 9'd0) ? recov_now - 9'd1 : 9'd0;
                recov_live <= recov_now != 9'd0;
                reload_next <= (recovery_q != 9'd0) ? recovery_q - 9'd1 : 9'd0;
                reload_live <= recovery_q != 9'd0;
            end

            // register the compare in cycle 2 and form the decision in cycle 3, because the gain sum, the compare
            // and the counter update together miss the period at the slow corner
            if (phase[2])
                near_end <= ~turn_fresh & (gain_sum > threshold_q);

            adapt_valid <= phase[3];
            if (phase[3])
                adapt <= ~near_end | live;
        end
    end

    // per-channel hold-off and recovery counters
    genvar g;
    genvar j;

    generate
        for (g = 0; g < 4; g = g + 1) begin : group
            wire group_clk;

            ec_clock_gate u_gate (
                .clk         (clk),
                .enable      (phase[3] & (turn_channel[4:3] == g)),
                .test_enable (test_mode),
                .gclk        (group_clk)
            );

            for (j = 0; j < 8; j = j + 1) begin : channel
                reg [10:0] hold_count;
                reg [8:0]  recov_count;

                always @(posedge group_clk) begin
                    if (phase[3] & (turn_channel == 8 * g + j)) begin
                        hold_count <= hold_new;
                        recov_count <= recov_new;
                    end
                end

                assign hold_all[11 * (8 * g + j) +: 11] = hold_count;
                assign recov_all[9 * (8 * g + j) +: 9] = recov_count;
            end
        end
    endgenerate

    // sout and rout writes
    wire [7:0]  out_code;

    ec_law_compress u_compress (
        .law    (law_q[out_channel]),
        .linear (out_sample),
        .code   (out_code)
    );

    always @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_channel <= 5'd0;
            sout_we <= 1'b0;
            sout_code <= 8'd0;
            rout_we <= 1'b0;
            rout_code <= 8'd0;
            frame_done <= 1'b0;
        end else begin
            if (state == SWEEP) begin
                wr_channel <= sweep_index;
                sout_we <= bist_frame | ~enable_q[sweep_index];
                sout_code <= rd_sin;
                rout_we <= 1'b1;
                rout_code <= rd_rin;
                frame_done <= sweep_last & (outstanding == 32'd0);
            end else begin
                sout_we <= out_valid & (state == TURNS);
                rout_we <= 1'b0;
                frame_done <= (state == TURNS) & last_output;
                if (out_valid) begin
                    wr_channel <= out_channel;
                    sout_code <= out_code;
                end
            end
        end
    end

endmodule
