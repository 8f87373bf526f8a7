module ec_band_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        start,
    input  wire [15:0] numerator,
    input  wire [15:0] denominator,
    input  wire [4:0]  bits,
    output wire        busy,
    output reg  [15:0] quotient
);

    reg [4:0]  count;
    reg [16:0] remainder;
    reg [15:0] divisor;

    wire        fits = remainder >= {1'b0, divisor};
    wire [16:0] reduced = fits ? remainder - {1'b0, divisor} : remainder;

    assign busy = (count != 5'd0);

    wire gclk;

    ec_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (test_mode),
        .gclk        (gclk)
    );

    // restoring division, one quotient bit a cycle
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 5'd0;
        end else if (start) begin
            count <= bits;
        end else if (busy) begin
            count <= count - 5'd1;
        end
    end

    always @(posedge gclk) begin
        if (start) begin
            remainder <= {1'b0, numerator};
            divisor <= denominator;
            quotient <= 16'd0;
        end else if (busy) begin
            remainder <= {reduced[15:0], 1'b0};
            quotient <= {quotient[14:0], fits};
        end
    end

endmodule
