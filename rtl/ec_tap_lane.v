module ec_tap_lane (
    input  wire               clk,
    input  wire signed [15:0] coef_in,
    input  wire signed [15:0] x_product,
    input  wire signed [15:0] x_update,
    input  wire signed [15:0] step,
    input  wire               accumulate,
    input  wire               first,
    output reg  signed [41:0] acc,
    output reg  signed [15:0] update
);

    reg signed [15:0] coef;
    reg signed [15:0] coef_delay;
    reg signed [31:0] product;
    reg signed [16:0] correction;
    reg               round_up;

    wire signed [31:0] step_product = step * x_update;
    wire signed [17:0] sum = coef_delay + correction + $signed({1'b0, round_up});
    wire signed [41:0] acc_base = first ? 42'sd0 : acc;

    // lane entry
    always @(posedge clk) begin
        coef <= coef_in;
    end

    // multiply
    always @(posedge clk) begin
        product <= coef * x_product;
        correction <= step_product[31:15];
        round_up <= step_product[14];
        coef_delay <= coef;
    end

    // accumulate and update
    always @(posedge clk) begin
        if (accumulate) begin
            acc <= acc_base + product;
        end
        if (sum > 18'sd32767) begin
            update <= 16'sd32767;
        end else if (sum < -18'sd32768) begin
            update <= -16'sd32768;
        end else begin
            update <= sum[15:0];
        end
    end

endmodule
