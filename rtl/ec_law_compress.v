module ec_law_compress (
    input  wire [15:0] linear,
    input  wire        law,
    output wire [7:0]  code
);

    // A-law on the 13-bit value
    wire [12:0] alaw_scaled = linear[15:3];
    wire        alaw_negative = alaw_scaled[12];
    wire [11:0] alaw_magnitude = alaw_negative ? ~alaw_scaled[11:0] : alaw_scaled[11:0];
    reg  [2:0]  alaw_segment;
    reg  [3:0]  alaw_mantissa;

    always @(*) begin
        casez (alaw_magnitude[11:5])
            7'b1??????: alaw_segment = 3'd7;
            7'b01?????: alaw_segment = 3'd6;
            7'b001????: alaw_segment = 3'd5;
            7'b0001???: alaw_segment = 3'd4;
            7'b00001??: alaw_segment = 3'd3;
            7'b000001?: alaw_segment = 3'd2;
            7'b0000001: alaw_segment = 3'd1;
            default:    alaw_segment = 3'd0;
        endcase
    end

    always @(*) begin
        case (alaw_segment)
            3'd7:    alaw_mantissa = alaw_magnitude[10:7];
            3'd6:    alaw_mantissa = alaw_magnitude[9:6];
            3'd5:    alaw_mantissa = alaw_magnitude[8:5];
            3'd4:    alaw_mantissa = alaw_magnitude[7:4];
            3'd3:    alaw_mantissa = alaw_magnitude[6:3];
            3'd2:    alaw_mantissa = alaw_magnitude[5:2];
            default: alaw_mantissa = alaw_magnitude[4:1];
        endcase
    end

    wire [7:0] alaw_code = {1'b0, alaw_segment, alaw_mantissa} ^ (alaw_negative ? 8'h55 : 8'hd5);

    // mu-law on the 14-bit value with the bias of 33
    wire [13:0] ulaw_scaled = linear[15:2];
    wire        ulaw_negative = ulaw_scaled[13];
    wire [13:0] ulaw_magnitude = ulaw_negative ? ~ulaw_scaled : ulaw_scaled;
    wire [12:0] ulaw_clipped = (ulaw_magnitude > 14'd8159) ? 13'd8159 : ulaw_magnitude[12:0];
    wire [13:0] ulaw_biased = {1'b0, ulaw_clipped} + 14'd33;
    reg  [6:0]  ulaw_bits;

    always @(*) begin
        casez (ulaw_biased[13:6])
            8'b1???????: ulaw_bits = 7'h7f;
            8'b01??????: ulaw_bits = {3'd7, ulaw_biased[11:8]};
            8'b001?????: ulaw_bits = {3'd6, ulaw_biased[10:7]};
            8'b0001????: ulaw_bits = {3'd5, ulaw_biased[9:6]};
            8'b00001???: ulaw_bits = {3'd4, ulaw_biased[8:5]};
            8'b000001??: ulaw_bits = {3'd3, ulaw_biased[7:4]};
            8'b0000001?: ulaw_bits = {3'd2, ulaw_biased[6:3]};
            8'b00000001: ulaw_bits = {3'd1, ulaw_biased[5:2]};
            default:     ulaw_bits = {3'd0, ulaw_biased[4:1]};
        endcase
    end

    wire [7:0] ulaw_code = {1'b0, ulaw_bits} ^ (ulaw_negative ? 8'h7f : 8'hff);

    assign code = law ? alaw_code : ulaw_code;

endmodule
