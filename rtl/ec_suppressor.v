module ec_suppressor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        res_valid,
    input  wire [4:0]  res_channel,
    input  wire [15:0] res_e,
    input  wire [15:0] res_x,
    input  wire        res_adapt,
    input  wire        res_fresh,
    input  wire [8:0]  frame_count,
    input  wire        dt_read,
    input  wire [4:0]  dt_channel,
    output reg  [63:0] dt_gain,
    input  wire [15:0] sx_floor,
    input  wire [3:0]  gain_floor,
    input  wire        alc_enable,
    input  wire [15:0] alc_target,
    input  wire [15:0] alc_noise,
    output reg         out_valid,
    output reg  [4:0]  out_channel,
    output reg  [15:0] out_sample,
    output wire        sup_idle,
    input  wire        bist_n_en,
    input  wire        bist_n_men,
    input  wire        bist_n_wen,
    input  wire        bist_n_ren,
    input  wire [9:0]  bist_n_addr,
    input  wire        bist_n_data,
    input  wire        bist_n_check,
    input  wire        bist_n_expect,
    output reg  [1:0]  bist_n_mismatch
);

    localparam FB_SYN_SHIFT = 13;

    localparam S_IDLE  = 3'd0;
    localparam S_INIT  = 3'd1;
    localparam S_ANA   = 3'd2;
    localparam S_BAND  = 3'd3;
    localparam S_SYN   = 3'd4;
    localparam S_ZERO  = 3'd5;
    localparam S_LEVEL = 3'd6;

    localparam TAG_NONE  = 3'd0;
    localparam TAG_A     = 3'd1;
    localparam TAG_B     = 3'd2;
    localparam TAG_C     = 3'd3;
    localparam TAG_STATE = 3'd4;

    function [15:0] sat16;
        input signed [37:0] value;
        begin
            if (value > 38'sd32767)
                sat16 = 16'h7fff;
            else if (value < -38'sd32768)
                sat16 = 16'h8000;
            else
                sat16 = value[15:0];
        end
    endfunction

    reg  [2:0]  state;
    reg  [9:0]  step;
    reg  [3:0]  band;
    reg  [4:0]  channel;
    reg         channel_adapt;

    reg  [31:0] pending;
    reg  [31:0] adapt_flag;
    reg  [31:0] fresh_flag;

    reg         write_busy;
    reg  [4:0]  write_channel;
    reg  [15:0] write_e;
    reg  [15:0] write_x;
    reg         write_adapt;
    reg         write_fresh;
    reg  [4:0]  write_count;

    reg  [63:0] ana_q;
    reg  [63:0] syn_q;
    reg         ana_read_d1;
    reg         syn_read_d1;
    reg         dt_read_d1;
    reg  [1:0]  ana_tag_d1;
    reg  [1:0]  ana_tag_d2;
    reg  [2:0]  syn_tag_d1;
    reg  [2:0]  syn_tag_d2;
    reg  [1:0]  syn_lane_d1;
    reg  [1:0]  syn_lane_d2;

    reg  [63:0] eb_word;
    reg  [63:0] xb_word;
    reg  [15:0] land_a;
    reg  [15:0] land_b;
    reg  [15:0] land_c;

    reg                mul_a_valid;
    reg                mul_a_first;
    reg                mul_a_last;
    reg  signed [16:0] mul_a_left;
    reg  signed [16:0] mul_a_right;
    reg                mul_b_valid;
    reg                mul_b_first;
    reg                mul_b_last;
    reg  signed [16:0] mul_b_left;
    reg  signed [16:0] mul_b_right;
    reg                b_pending;
    reg                b_first;
    reg                b_last;
    reg  [1:0]         b_lane;
    reg  signed [33:0] prod_a;
    reg                prod_a_valid;
    reg                prod_a_first;
    reg                prod_a_last;
    reg  signed [33:0] prod_b;
    reg                prod_b_valid;
    reg                prod_b_first;
    reg                prod_b_last;
    reg  signed [37:0] acc_a;
    reg  signed [37:0] acc_b;
    reg                acc_a_done;
    reg                acc_b_done;

    reg  [15:0] band_e;
    reg  [15:0] band_x;
    reg  [15:0] se_reg;
    reg  [15:0] sx_reg;
    reg  [14:0] c_reg;
    reg         update;
    reg         ratio_divided;
    reg         gain_divided;
    reg  [3:0]  gain_reg;
    reg  [255:0] weighted;
    reg  [15:0] overlap_out;
    reg  [15:0] level_reg;
    reg  [15:0] gain_next_reg;

    wire [4:0]  slot = frame_count[4:0];
    wire        block = (frame_count[2:0] == channel[2:0]);
    wire [2:0]  queue_index = frame_count[2:0] - channel[2:0];

    // clock gates
    wire write_done;
    wire pick;
    wire write_clk;
    wire flag_clk;
    wire engine_clk;
    wire ana_clk;
    wire syn_clk;
    wire dt_clk;
    wire bist_clk;

    ec_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (res_valid | write_busy),
        .test_enable (test_mode),
        .gclk        (write_clk)
    );

    ec_clock_gate u_gate_flag (
        .clk         (clk),
        .enable      (write_done | pick),
        .test_enable (test_mode),
        .gclk        (flag_clk)
    );

    ec_clock_gate u_gate_engine (
        .clk         (clk),
        .enable      ((state != S_IDLE) | (|pending) | out_valid),
        .test_enable (test_mode),
        .gclk        (engine_clk)
    );

    ec_clock_gate u_gate_ana (
        .clk         (clk),
        .enable      (ana_read_d1),
        .test_enable (test_mode),
        .gclk        (ana_clk)
    );

    ec_clock_gate u_gate_syn (
        .clk         (clk),
        .enable      (syn_read_d1),
        .test_enable (test_mode),
        .gclk        (syn_clk)
    );

    ec_clock_gate u_gate_dt (
        .clk         (clk),
        .enable      (dt_read_d1),
        .test_enable (test_mode),
        .gclk        (dt_clk)
    );

    ec_clock_gate u_gate_bist (
        .clk         (clk),
        .enable      (bist_n_check | (|bist_n_mismatch)),
        .test_enable (test_mode),
        .gclk        (bist_clk)
    );

    // arrival writer
    // analysis reads ana in the first two cycles of every four, and the writer takes the others
    wire        ana_engine_read = (state == S_ANA) & (step < 10'd32) & ~step[1];
    wire [4:0]  write_word = write_fresh ? write_count : {1'b0, write_count[0], slot[4:2]};
    wire        write_hit = ~write_word[4] & (write_word[2:0] == slot[4:2]);
    wire [15:0] write_sample = write_word[3] ? write_x : write_e;
    wire [63:0] slot_mask = {48'd0, 16'hffff} << {slot[1:0], 4'd0};
    wire [63:0] write_data = write_hit ? ({4{write_sample}} & slot_mask) : 64'd0;
    wire [63:0] write_mask = write_fresh ? {64{1'b1}} : slot_mask;
    wire        write_last = write_fresh ? (write_count == 5'd31) : (write_count == 5'd1);
    wire        write_go = write_busy & ~ana_engine_read;

    assign write_done = write_go & write_last;

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_busy <= 1'b0;
            write_count <= 5'd0;
        end else if (res_valid) begin
            write_busy <= 1'b1;
            write_count <= 5'd0;
        end else if (write_go) begin
            write_count <= write_count + 5'd1;
            if (write_last)
                write_busy <= 1'b0;
        end
    end

    always @(posedge write_clk) begin
        if (res_valid) begin
            write_channel <= res_channel;
            write_e <= res_e;
            write_x <= res_x;
            write_adapt <= res_adapt;
            write_fresh <= res_fresh;
        end
    end

    // pending channels
    reg [4:0] pick_channel;
    integer   i;

    always @(*) begin
        pick_channel = 5'd0;
        for (i = 31; i >= 0; i = i - 1) begin
            if (pending[i])
                pick_channel = i[4:0];
        end
    end

    assign pick = (state == S_IDLE) & (|pending);

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 32'd0;
            adapt_flag <= 32'd0;
            fresh_flag <= 32'd0;
        end else begin
            if (write_done) begin
                adapt_flag[write_channel] <= write_adapt;
                fresh_flag[write_channel] <= write_fresh;
            end
            pending <= (pending | ({31'd0, write_done} << write_channel))
                     & ~({31'd0, pick} << pick_channel);
        end
    end

    // syn requests of the engine
    reg         syn_request;
    reg         syn_write;
    reg  [4:0]  syn_word;
    reg  [2:0]  syn_tag;
    reg  [1:0]  syn_lane;
    reg  [63:0] syn_data;
    reg  [63:0] syn_mask;

    wire [4:0]  synth_tap = step[8:4] - 5'd1;
    wire [4:0]  synth_word = (synth_tap[4:3] == 2'd0) ? {4'b0100, synth_tap[2]} : {2'b00, synth_tap[4:2] - 3'd2};
    wire [63:0] band_mask = {48'd0, 16'hffff} << {band[1:0], 4'd0};

    always @(*) begin
        syn_request = 1'b0;
        syn_write = 1'b0;
        syn_word = 5'd0;
        syn_tag = TAG_NONE;
        syn_lane = 2'd0;
        syn_data = 64'd0;
        syn_mask = {64{1'b1}};
        case (state)
            S_INIT: begin
                syn_request = 1'b1;
                syn_write = 1'b1;
                syn_word = step[4:0];
                if (step[4:0] >= 5'd18 && step[4:0] <= 5'd21)
                    syn_data = {4{16'h7fff}};
                if (step[4:0] == 5'd23)
                    syn_data = {32'd0, 16'd4096, 16'd0};
            end
            S_BAND: begin
                syn_lane = band[1:0];
                syn_mask = band_mask;
                case (step[3:0])
                    4'd0: begin
                        syn_request = 1'b1;
                        syn_word = 5'd10 + {3'd0, band[3:2]};
                        syn_tag = TAG_A;
                    end
                    4'd1: begin
                        syn_request = 1'b1;
                        syn_word = 5'd14 + {3'd0, band[3:2]};
                        syn_tag = TAG_B;
                    end
                    4'd2: begin
                        syn_request = 1'b1;
                        syn_word = 5'd18 + {3'd0, band[3:2]};
                        syn_tag = TAG_C;
                    end
                    4'd4: begin
                        syn_request = 1'b1;
                        syn_write = 1'b1;
                        syn_word = 5'd10 + {3'd0, band[3:2]};
                        syn_data = {4{se_reg}};
                    end
                    4'd5: begin
                        syn_request = 1'b1;
                        syn_write = 1'b1;
                        syn_word = 5'd14 + {3'd0, band[3:2]};
                        syn_data = {4{sx_reg}};
                    end
                    4'd7: begin
                        syn_request = 1'b1;
                        syn_write = 1'b1;
                        syn_word = 5'd18 + {3'd0, band[3:2]};
                        syn_data = {4{1'b0, c_reg}};
                    end
                    4'd11: begin
                        syn_request = 1'b1;
                        syn_write = 1'b1;
                        syn_word = 5'd22;
                        syn_data = {16{gain_reg}};
                        syn_mask = {60'd0, 4'hf} << {band, 2'd0};
                    end
                    default: begin
                    end
                endcase
            end
            S_SYN: begin
                if (step[3:0] == 4'd8 && !step[9]) begin
                    syn_request = 1'b1;
                    syn_word = {2'b00, step[8:6]};
                    syn_tag = TAG_A;
                    syn_lane = step[5:4];
                end
                if (step[3:0] == 4'd4 && step[9:4] != 6'd0) begin
                    syn_request = 1'b1;
                    syn_write = 1'b1;
                    syn_word = synth_word;
                    syn_data = {4{overlap_out}};
                    syn_mask = {48'd0, 16'hffff} << {synth_tap[1:0], 4'd0};
                end
            end
            S_ZERO: begin
                syn_request = 1'b1;
                syn_write = 1'b1;
                syn_word = {4'b0011, step[0]};
            end
            S_LEVEL: begin
                case (step[3:0])
                    4'd0: begin
                        syn_request = 1'b1;
                        syn_word = {4'b0100, queue_index[2]};
                        syn_tag = TAG_A;
                        syn_lane = queue_index[1:0];
                    end
                    4'd1: begin
                        syn_request = 1'b1;
                        syn_word = 5'd23;
                        syn_tag = TAG_STATE;
                    end
                    4'd8: begin
                        syn_request = 1'b1;
                        syn_write = 1'b1;
                        syn_word = 5'd23;
                        syn_data = {32'd0, gain_next_reg, level_reg};
                        syn_mask = {32'd0, {32{1'b1}}};
                    end
                    default: begin
                    end
                endcase
            end
            default: begin
            end
        endcase
    end

    // the engine holds its step in the double-talk read cycle
    wire stall = dt_read & syn_request;
    wire syn_go = syn_request & ~dt_read;

    // memories
    wire [63:0] ana_dout;
    wire [63:0] syn_dout;
    wire        ana_men = ana_engine_read | write_go;
    wire [9:0]  ana_addr = ana_engine_read ? {channel, 1'b0, step[0], step[4:2]} : {write_channel, write_word};
    wire        syn_men = dt_read | syn_go;
    wire        syn_wen = syn_go & syn_write;
    wire        syn_ren = dt_read | (syn_go & ~syn_write);
    wire [9:0]  syn_addr = dt_read ? {dt_channel, 5'd22} : {channel, syn_word};
    wire        bist_read = bist_n_en & bist_n_men & bist_n_ren;

    ec_sram_1p1024x64 ana (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (ana_men),
        .wen       (write_go),
        .ren       (ana_engine_read),
        .addr      (ana_addr),
        .din       (write_data),
        .bm        (write_mask),
        .dout      (ana_dout),
        .bist_en   (bist_n_en),
        .bist_men  (bist_n_men),
        .bist_wen  (bist_n_wen),
        .bist_ren  (bist_n_ren),
        .bist_addr (bist_n_addr),
        .bist_din  ({64{bist_n_data}})
    );

    ec_sram_1p1024x64 syn (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (syn_men),
        .wen       (syn_wen),
        .ren       (syn_ren),
        .addr      (syn_addr),
        .din       (syn_data),
        .bm        (syn_mask),
        .dout      (syn_dout),
        .bist_en   (bist_n_en),
        .bist_men  (bist_n_men),
        .bist_wen  (bist_n_wen),
        .bist_ren  (bist_n_ren),
        .bist_addr (bist_n_addr),
        .bist_din  ({64{bist_n_data}})
    );

    // capture beside the macros
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ana_read_d1 <= 1'b0;
            syn_read_d1 <= 1'b0;
            dt_read_d1 <= 1'b0;
        end else begin
            ana_read_d1 <= ana_engine_read | bist_read;
            syn_read_d1 <= (syn_go & ~syn_write) | bist_read;
            dt_read_d1 <= dt_read;
        end
    end

    always @(posedge ana_clk) begin
        ana_q <= ana_dout;
    end

    always @(posedge syn_clk) begin
        syn_q <= syn_dout;
    end

    always @(posedge dt_clk) begin
        dt_gain <= syn_dout;
    end

    // bist compare
    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_n_mismatch <= 2'b00;
        end else begin
            bist_n_mismatch[0] <= bist_n_check & (ana_q != {64{bist_n_expect}});
            bist_n_mismatch[1] <= bist_n_check & (syn_q != {64{bist_n_expect}});
        end
    end

    // read landing
    // read data lands at a fixed two cycles after issue even when the engine holds, so no held step loses it
    wire [15:0] syn_lane_data = syn_q[{syn_lane_d2, 4'd0} +: 16];

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            ana_tag_d1 <= 2'd0;
            ana_tag_d2 <= 2'd0;
            syn_tag_d1 <= TAG_NONE;
            syn_tag_d2 <= TAG_NONE;
        end else begin
            ana_tag_d1 <= ana_engine_read ? {step[0], ~step[0]} : 2'd0;
            ana_tag_d2 <= ana_tag_d1;
            syn_tag_d1 <= (syn_go & ~syn_write) ? syn_tag : TAG_NONE;
            syn_tag_d2 <= syn_tag_d1;
        end
    end

    always @(posedge engine_clk) begin
        syn_lane_d1 <= syn_lane;
        syn_lane_d2 <= syn_lane_d1;
        if (ana_tag_d2[0])
            eb_word <= ana_q;
        if (ana_tag_d2[1])
            xb_word <= ana_q;
        if (syn_tag_d2 == TAG_A)
            land_a <= syn_lane_data;
        if (syn_tag_d2 == TAG_B)
            land_b <= syn_lane_data;
        if (syn_tag_d2 == TAG_C)
            land_c <= syn_lane_data;
        if (syn_tag_d2 == TAG_STATE) begin
            land_b <= syn_q[15:0];
            land_c <= syn_q[31:16];
        end
    end

    // filterbank table
    wire [4:0]  ana_slot = step[4:0] - 5'd3;
    wire [4:0]  ana_tap = ana_slot - slot - 5'd1;
    wire [8:0]  coef_index = (state == S_SYN) ? {step[3:0], step[8:4]} : {band, ana_tap};
    wire [15:0] coef;

    ec_fb_coef u_coef (
        .index (coef_index),
        .coef  (coef)
    );

    // band divider
    wire        divider_busy;
    wire [15:0] quotient;
    wire [16:0] echo_estimate = {1'b0, prod_a[30:15]};
    wire        update_now = channel_adapt & (sx_reg >= sx_floor);
    wire        ratio_start = (state == S_BAND) & (step[3:0] == 4'd5) & ~stall & update_now & (se_reg < sx_reg);
    wire        gain_start = (state == S_BAND) & (step[3:0] == 4'd9) & ({1'b0, se_reg} > echo_estimate);
    wire [15:0] gain_difference = se_reg - echo_estimate[15:0];

    ec_band_divider u_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .start       (ratio_start | gain_start),
        .numerator   (ratio_start ? se_reg : gain_difference),
        .denominator (ratio_start ? sx_reg : se_reg),
        .bits        (ratio_start ? 5'd16 : 5'd5),
        .busy        (divider_busy),
        .quotient    (quotient)
    );

    // level controller
    wire [15:0] level_next;
    wire [15:0] level_out;
    wire [15:0] gain_next;

    ec_level_ctrl u_level (
        .sample         (land_a),
        .level          (land_b),
        .gain           (land_c),
        .sample_product (prod_a),
        .level_product  (prod_b),
        .alc_enable     (alc_enable),
        .alc_target     (alc_target),
        .alc_noise      (alc_noise),
        .level_next     (level_next),
        .out_sample     (level_out),
        .gain_next      (gain_next)
    );

    // band arithmetic
    // a 16-bit square is at most 2^30, and the clamp of the band power to 65535 never acts
    wire [15:0] power_e = prod_a[30:15];
    wire [15:0] power_x = prod_b[30:15];
    wire signed [17:0] se_error = $signed({2'b00, power_e}) - $signed({2'b00, land_a});
    wire signed [17:0] sx_error = $signed({2'b00, power_x}) - $signed({2'b00, land_b});
    wire signed [17:0] se_step = se_error >>> 2;
    wire signed [17:0] sx_step = sx_error >>> 2;
    // se >= sx gives the limit 32767 without a division, sx = 0 included
    wire [14:0] ratio = ratio_divided ? quotient[14:0] : 15'h7fff;
    wire signed [16:0] c_error = $signed({2'b00, ratio}) - $signed({2'b00, land_c[14:0]});
    wire signed [16:0] c_step = c_error >>> 3;
    wire [14:0] c_next = update ? land_c[14:0] + c_step[14:0] : land_c[14:0];
    wire [4:0]  gain_quotient = gain_divided ? quotient[4:0] : 5'd0;
    // a zero echo estimate gives g = 32768, which is limited to the 4-bit gain 15
    wire [3:0]  gain_limited = gain_quotient[4] ? 4'd15 : gain_quotient[3:0];
    wire [3:0]  gain_value = (gain_limited < gain_floor) ? gain_floor : gain_limited;
    wire signed [37:0] analysis_round_e = acc_a + 38'sd16384;
    wire signed [37:0] analysis_round_x = acc_b + 38'sd16384;
    wire signed [37:0] synthesis_round = acc_a + (38'sd1 <<< (FB_SYN_SHIFT - 1));
    wire [15:0] synthesis_value = sat16(synthesis_round >>> FB_SYN_SHIFT);
    wire signed [37:0] overlap_sum = $signed({{22{land_a[15]}}, land_a}) + $signed({{22{synthesis_value[15]}}, synthesis_value});

    // engine sequence
    wire band_wait = ((step[3:0] == 4'd6) | (step[3:0] == 4'd10)) & divider_busy;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            step <= 10'd0;
            band <= 4'd0;
            channel <= 5'd0;
            channel_adapt <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (pick) begin
                        channel <= pick_channel;
                        channel_adapt <= adapt_flag[pick_channel];
                        step <= 10'd0;
                        band <= 4'd0;
                        if (fresh_flag[pick_channel])
                            state <= S_INIT;
                        else if (frame_count[2:0] == pick_channel[2:0])
                            state <= S_ANA;
                        else
                            state <= S_LEVEL;
                    end
                end
                S_INIT: begin
                    if (!stall) begin
                        step <= step + 10'd1;
                        if (step == 10'd23) begin
                            step <= 10'd0;
                            state <= block ? S_ANA : S_LEVEL;
                        end
                    end
                end
                S_ANA: begin
                    if (step != 10'd40)
                        step <= step + 10'd1;
                    if (acc_b_done) begin
                        step <= 10'd0;
                        state <= S_BAND;
                    end
                end
                S_BAND: begin
                    if (!stall && !band_wait) begin
                        step <= step + 10'd1;
                        if (step == 10'd13) begin
                            step <= 10'd0;
                            band <= band + 4'd1;
                            state <= (band == 4'd15) ? S_SYN : S_ANA;
                        end
                    end
                end
                S_SYN: begin
                    if (!stall) begin
                        step <= step + 10'd1;
                        if (step == 10'd516) begin
                            step <= 10'd0;
                            state <= S_ZERO;
                        end
                    end
                end
                S_ZERO: begin
                    if (!stall) begin
                        step <= step + 10'd1;
                        if (step == 10'd1) begin
                            step <= 10'd0;
                            state <= S_LEVEL;
                        end
                    end
                end
                S_LEVEL: begin
                    if (!stall) begin
                        step <= step + 10'd1;
                        if (step == 10'd8) begin
                            step <= 10'd0;
                            out_valid <= 1'b1;
                            state <= S_IDLE;
                        end
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // multiplier operands
    wire ana_load = (state == S_ANA) & (step >= 10'd3) & (step <= 10'd34);
    wire syn_load = (state == S_SYN) & ~step[9] & ~stall;

    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_a_valid <= 1'b0;
            mul_b_valid <= 1'b0;
            b_pending <= 1'b0;
        end else begin
            mul_a_valid <= ana_load | syn_load;
            mul_b_valid <= b_pending;
            b_pending <= ana_load;
        end
    end

    always @(posedge engine_clk) begin
        if (ana_load) begin
            mul_a_left <= {coef[15], coef};
            mul_a_right <= {eb_word[{ana_slot[1:0], 4'd15}], eb_word[{ana_slot[1:0], 4'd0} +: 16]};
            mul_a_first <= (ana_slot == 5'd0);
            mul_a_last <= (ana_slot == 5'd31);
            b_first <= (ana_slot == 5'd0);
            b_last <= (ana_slot == 5'd31);
            b_lane <= ana_slot[1:0];
        end
        if (syn_load) begin
            mul_a_left <= {coef[15], coef};
            mul_a_right <= {weighted[15], weighted[15:0]};
            mul_a_first <= (step[3:0] == 4'd0);
            mul_a_last <= (step[3:0] == 4'd15);
            weighted <= {weighted[15:0], weighted[255:16]};
        end
        if (b_pending) begin
            mul_b_left <= mul_a_left;
            mul_b_right <= {xb_word[{b_lane, 4'd15}], xb_word[{b_lane, 4'd0} +: 16]};
            mul_b_first <= b_first;
            mul_b_last <= b_last;
        end
        if (state == S_BAND && !stall) begin
            if (step[3:0] == 4'd0) begin
                mul_a_left <= {band_e[15], band_e};
                mul_a_right <= {band_e[15], band_e};
                mul_b_left <= {band_x[15], band_x};
                mul_b_right <= {band_x[15], band_x};
            end
            if (step[3:0] == 4'd7) begin
                mul_a_left <= {2'b00, c_reg};
                mul_a_right <= {1'b0, sx_reg};
            end
            if (step[3:0] == 4'd11) begin
                mul_a_left <= {band_e[15], band_e};
                mul_a_right <= {12'd0, {1'b0, gain_reg} + 5'd1};
            end
        end
        if (state == S_BAND && step[3:0] == 4'd13)
            weighted <= {prod_a[19:4], weighted[255:16]};
        if (state == S_LEVEL && step[3:0] == 4'd4) begin
            mul_a_left <= {land_a[15], land_a};
            mul_a_right <= {1'b0, land_c};
        end
        if (state == S_LEVEL && step[3:0] == 4'd5) begin
            mul_b_left <= {1'b0, level_reg};
            mul_b_right <= {1'b0, land_c};
        end
    end

    // products and accumulators
    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_a_valid <= 1'b0;
            prod_b_valid <= 1'b0;
            acc_a_done <= 1'b0;
            acc_b_done <= 1'b0;
        end else begin
            prod_a_valid <= mul_a_valid;
            prod_b_valid <= mul_b_valid;
            acc_a_done <= prod_a_valid & prod_a_last;
            acc_b_done <= prod_b_valid & prod_b_last;
        end
    end

    always @(posedge engine_clk) begin
        prod_a <= mul_a_left * mul_a_right;
        prod_b <= mul_b_left * mul_b_right;
        prod_a_first <= mul_a_first;
        prod_a_last <= mul_a_last;
        prod_b_first <= mul_b_first;
        prod_b_last <= mul_b_last;
        if (prod_a_valid)
            acc_a <= prod_a_first ? {{4{prod_a[33]}}, prod_a} : acc_a + {{4{prod_a[33]}}, prod_a};
        if (prod_b_valid)
            acc_b <= prod_b_first ? {{4{prod_b[33]}}, prod_b} : acc_b + {{4{prod_b[33]}}, prod_b};
    end

    // band results
    always @(posedge engine_clk) begin
        if (state == S_ANA && acc_a_done)
            band_e <= sat16(analysis_round_e >>> 15);
        if (state == S_ANA && acc_b_done)
            band_x <= sat16(analysis_round_x >>> 15);
        if (state == S_SYN && acc_a_done)
            overlap_out <= sat16(overlap_sum);
        if (state == S_BAND) begin
            case (step[3:0])
                4'd3: se_reg <= land_a + se_step[15:0];
                4'd4: sx_reg <= land_b + sx_step[15:0];
                4'd5: begin
                    update <= update_now;
                    ratio_divided <= 1'b0;
                    if (ratio_start)
                        ratio_divided <= 1'b1;
                end
                4'd6: c_reg <= c_next;
                4'd9: gain_divided <= gain_start;
                4'd10: gain_reg <= gain_value;
                default: begin
                end
            endcase
        end
        if (state == S_LEVEL && step[3:0] == 4'd4)
            level_reg <= level_next;
        if (state == S_LEVEL && step[3:0] == 4'd7) begin
            gain_next_reg <= gain_next;
            out_sample <= level_out;
            out_channel <= channel;
        end
    end

    assign sup_idle = ~res_valid & ~write_busy & ~(|pending) & (state == S_IDLE);

endmodule
