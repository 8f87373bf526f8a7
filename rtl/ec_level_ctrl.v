module ec_level_ctrl (
    input  wire [15:0] sample,
    input  wire [15:0] level,
    input  wire [15:0] gain,
    input  wire [33:0] sample_product,
    input  wire [33:0] level_product,
    input  wire        alc_enable,
    input  wire [15:0] alc_target,
    input  wire [15:0] alc_noise,
    output wire [15:0] level_next,
    output wire [15:0] out_sample,
    output wire [15:0] gain_next
);

    // level estimate
    wire [15:0] magnitude = sample[15] ? 16'd0 - sample : sample;
    wire [14:0] limited = (sample == 16'h8000) ? 15'h7fff : magnitude[14:0];
    wire signed [17:0] level_error = $signed({3'b000, limited}) - $signed({2'b00, level});
    wire signed [17:0] level_step = level_error >>> 5;

    assign level_next = level + level_step[15:0];

    // output with the gain from before this sample
    wire signed [21:0] scaled = $signed(sample_product[33:12]);
    wire [15:0] scaled_limited = (scaled > 22'sd32767) ? 16'h7fff :
                                 (scaled < -22'sd32768) ? 16'h8000 : scaled[15:0];

    assign out_sample = alc_enable ? scaled_limited : sample;

    // gain update
    wire [21:0] level_scaled = level_product[33:12];
    wire [15:0] measured = (level_scaled > 22'd65535) ? 16'hffff : level_scaled[15:0];
    wire [16:0] upper = {1'b0, alc_target} + {4'd0, alc_target[15:3]};
    wire [15:0] lower = alc_target - {3'd0, alc_target[15:3]};
    wire [15:0] gain_down = gain - {7'd0, gain[15:7]};
    wire [15:0] gain_up = gain + {8'd0, gain[15:8]} + 16'd1;
    wire [15:0] adjusted = ({1'b0, measured} > upper) ? gain_down :
                           (measured < lower) ? gain_up : gain;
    wire [15:0] clamped = (adjusted < 16'd1024) ? 16'd1024 :
                          (adjusted > 16'd12288) ? 16'd12288 : adjusted;

    assign gain_next = (alc_enable && level_next >= alc_noise) ? clamped : gain;

endmodule
