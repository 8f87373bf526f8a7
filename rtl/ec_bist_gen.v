module ec_bist_gen #(
    parameter CHECK_DELAY = 2
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       start,
    output reg        done,

    output reg        bist_en,
    output reg        bist_men,
    output reg        bist_wen,
    output reg        bist_ren,
    output reg  [9:0] bist_addr,
    output reg        bist_data,
    output wire       bist_check,
    output wire       bist_expect
);

    localparam integer TRAIL = (CHECK_DELAY < 2) ? 2 : CHECK_DELAY;

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] LEAD  = 3'd1;
    localparam [2:0] SETUP = 3'd2;
    localparam [2:0] MARCH = 3'd3;
    localparam [2:0] DRAIN = 3'd4;
    localparam [2:0] FALL  = 3'd5;

    reg  [2:0] step;
    reg  [3:0] count;
    reg  [2:0] element;
    reg  [9:0] address;
    reg        second;
    reg  [CHECK_DELAY-1:0] check_pipe;
    reg  [CHECK_DELAY-1:0] expect_pipe;

    wire       gclk;

    ec_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | done | (step != IDLE)),
        .test_enable (test_mode),
        .gclk        (gclk)
    );

    // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    wire       single = (element == 3'd0) | (element == 3'd5);
    wire       descending = (element == 3'd3) | (element == 3'd4);
    wire       next_descending = (element == 3'd2) | (element == 3'd3);
    wire       is_write = (element == 3'd0) | second;
    wire       write_value = (element == 3'd1) | (element == 3'd3);
    wire       read_value = (element == 3'd2) | (element == 3'd4);
    wire       last_address = descending ? (address == 10'd0) : (address == 10'd1023);
    wire       address_done = single | second;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            step <= IDLE;
            count <= 4'd0;
            element <= 3'd0;
            address <= 10'd0;
            second <= 1'b0;
            done <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 10'd0;
            bist_data <= 1'b0;
        end else begin
            done <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;

            case (step)
                IDLE: begin
                    if (start) begin
                        step <= LEAD;
                        count <= 4'd0;
                    end
                end

                LEAD: begin
                    count <= count + 4'd1;
                    if (count == 4'd1) begin
                        step <= SETUP;
                        count <= 4'd0;
                        bist_en <= 1'b1;
                    end
                end

                SETUP: begin
                    count <= count + 4'd1;
                    if (count == 4'd1) begin
                        step <= MARCH;
                        element <= 3'd0;
                        address <= 10'd0;
                        second <= 1'b0;
                    end
                end

                MARCH: begin
                    bist_men <= 1'b1;
                    bist_wen <= is_write;
                    bist_ren <= ~is_write;
                    bist_addr <= address;
                    bist_data <= is_write ? write_value : read_value;

                    if (!address_done) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (last_address) begin
                            element <= element + 3'd1;
                            address <= next_descending ? 10'd1023 : 10'd0;
                            if (element == 3'd5) begin
                                step <= DRAIN;
                                count <= 4'd0;
                            end
                        end else begin
                            address <= descending ? address - 10'd1 : address + 10'd1;
                        end
                    end
                end

                DRAIN: begin
                    count <= count + 4'd1;
                    if (count == TRAIL[3:0]) begin
                        step <= FALL;
                        count <= 4'd0;
                        bist_en <= 1'b0;
                    end
                end

                default: begin
                    count <= count + 4'd1;
                    if (count == 4'd1) begin
                        step <= IDLE;
                        done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // compare strobe trails the read by the capture latency
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            check_pipe <= {CHECK_DELAY{1'b0}};
            expect_pipe <= {CHECK_DELAY{1'b0}};
        end else begin
            check_pipe <= {check_pipe[CHECK_DELAY-2:0], bist_ren};
            expect_pipe <= {expect_pipe[CHECK_DELAY-2:0], bist_data};
        end
    end

    assign bist_check = check_pipe[CHECK_DELAY-1];
    assign bist_expect = expect_pipe[CHECK_DELAY-1];

endmodule
