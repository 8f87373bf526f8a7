module ec_law_expand (
    input  wire [7:0]  code,
    input  wire        law,
    output wire [15:0] sample
);

    // A-law
    wire [7:0]  alaw_bits = code ^ 8'h55;
    wire [2:0]  alaw_segment = alaw_bits[6:4];
    wire [8:0]  alaw_base = {alaw_segment != 3'd0, alaw_bits[3:0], 4'b1000};
    wire [2:0]  alaw_shift = (alaw_segment == 3'd0) ? 3'd0 : alaw_segment - 3'd1;
    wire [15:0] alaw_magnitude = {7'd0, alaw_base} << alaw_shift;
    wire [15:0] alaw_sample = alaw_bits[7] ? alaw_magnitude : 16'd0 - alaw_magnitude;

    // mu-law
    wire [7:0]  ulaw_bits = ~code;
    wire [15:0] ulaw_biased = {8'd0, 1'b1, ulaw_bits[3:0], 3'b100} << ulaw_bits[6:4];
    wire [15:0] ulaw_magnitude = ulaw_biased - 16'h0084;
    wire [15:0] ulaw_sample = ulaw_bits[7] ? 16'd0 - ulaw_magnitude : ulaw_magnitude;

    assign sample = law ? alaw_sample : ulaw_sample;

endmodule
