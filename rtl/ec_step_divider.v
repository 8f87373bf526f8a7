module ec_step_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [15:0] error,
    input  wire [15:0] mu,
    input  wire [32:0] denominator,
    input  wire        below_floor,
    output wire        busy,
    output reg         done,
    output reg  [15:0] step
);

    localparam IDLE     = 2'd0;
    localparam MULTIPLY = 2'd1;
    localparam DIVIDE   = 2'd2;
    localparam FINISH   = 2'd3;

    reg [1:0]  state;
    reg [5:0]  count;
    reg        negative;
    reg [15:0] magnitude;
    reg [36:0] quotient;
    reg [32:0] remainder;

    wire [33:0] trial = {remainder, quotient[36]};
    wire [34:0] difference = {1'b0, trial} - {2'b00, denominator};
    wire        fits = !difference[34];
    wire        overflow = |quotient[36:15];
    wire [36:0] addend = mu[count[3:0]] ? {15'd0, magnitude, 6'd0} : 37'd0;

    assign busy = (state != IDLE);

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= 6'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        count <= 6'd15;
                        state <= MULTIPLY;
                    end
                end
                MULTIPLY: begin
                    count <= count - 6'd1;
                    if (count == 6'd0) begin
                        count <= 6'd36;
                        state <= below_floor ? FINISH : DIVIDE;
                    end
                end
                DIVIDE: begin
                    count <= count - 6'd1;
                    if (count == 6'd0) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    done <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    // shift-and-add multiply, then restoring division of the magnitude
    always @(posedge clk) begin
        if (state == IDLE) begin
            negative <= error[15];
            magnitude <= error[15] ? 16'd0 - error : error;
            quotient <= 37'd0;
            remainder <= 33'd0;
        end
        if (state == MULTIPLY) begin
            quotient <= {quotient[35:0], 1'b0} + addend;
        end
        if (state == DIVIDE) begin
            quotient <= {quotient[35:0], fits};
            remainder <= fits ? difference[32:0] : trial[32:0];
        end
    end

    // truncation toward zero, then saturation
    always @(posedge clk) begin
        if (state == FINISH) begin
            if (below_floor) begin
                step <= 16'd0;
            end else if (overflow) begin
                step <= negative ? 16'h8000 : 16'h7fff;
            end else begin
                step <= negative ? 16'd0 - {1'b0, quotient[14:0]} : {1'b0, quotient[14:0]};
            end
        end
    end

endmodule
