`timescale 1ns/1ps

module ec_align_base_tb;

    parameter LANES = 4;

    localparam TURN = 512 / LANES + 8;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.8075 clk = ~clk;

    reg        turn_start = 1'b0;
    reg [4:0]  turn_channel = 5'd0;
    reg        turn_fresh = 1'b0;
    reg [7:0]  turn_rin = 8'd0;
    reg [7:0]  turn_sin = 8'd0;
    reg        turn_law = 1'b0;
    reg [8:0]  frame_count = 9'd0;
    reg        adapt_valid = 1'b0;
    reg        adapt = 1'b0;

    wire        res_valid;
    wire [4:0]  res_channel;
    wire [15:0] res_e;
    wire [15:0] res_x;
    wire        res_adapt;
    wire        res_fresh;
    wire [31:0] p_active;
    wire        idle;
    wire [5:0]  bist_s_mismatch;
    wire [3:0]  bist_n_mismatch;

    ec_canceller #(
        .LANES (LANES)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .turn_start      (turn_start),
        .turn_channel    (turn_channel),
        .turn_fresh      (turn_fresh),
        .turn_rin        (turn_rin),
        .turn_sin        (turn_sin),
        .turn_law        (turn_law),
        .frame_count     (frame_count),
        .turn_mu         (16'h4000),
        .turn_delta      (16'h0100),
        .turn_floor      (16'h0190),
        .adapt_valid     (adapt_valid),
        .adapt           (adapt),
        .res_valid       (res_valid),
        .res_channel     (res_channel),
        .res_e           (res_e),
        .res_x           (res_x),
        .res_adapt       (res_adapt),
        .res_fresh       (res_fresh),
        .p_active        (p_active),
        .idle            (idle),
        .bist_s_en       (1'b0),
        .bist_s_men      (1'b0),
        .bist_s_wen      (1'b0),
        .bist_s_ren      (1'b0),
        .bist_s_addr     (10'd0),
        .bist_s_data     (1'b0),
        .bist_s_check    (1'b0),
        .bist_s_expect   (1'b0),
        .bist_s_mismatch (bist_s_mismatch),
        .bist_n_en       (1'b0),
        .bist_n_men      (1'b0),
        .bist_n_wen      (1'b0),
        .bist_n_ren      (1'b0),
        .bist_n_addr     (10'd0),
        .bist_n_data     (1'b0),
        .bist_n_check    (1'b0),
        .bist_n_expect   (1'b0),
        .bist_n_mismatch (bist_n_mismatch)
    );

    integer errors = 0;
    integer edges = 0;
    integer turns = 0;

    // every aligner edge must read a base that the reset or a word has set, because synthesis may keep a second
    // copy of the base as the lane 0 read address, and the two copies can power up to different values
    always @(posedge dut.align_clk) begin
        if (rst_n) begin
            edges = edges + 1;
            if (^dut.align_base === 1'bx) begin
                if (errors < 5) begin
                    $display("aligner edge %0d in turn %0d at %0t ps reads base %b", edges, turns, $time, dut.align_base);
                end
                errors = errors + 1;
            end
        end
    end

    // one turn, driven as the sequencer drives it
    task automatic drive_turn(input integer channel, input integer fc, input integer fresh);
        integer cycle;
        begin
            turns = turns + 1;
            for (cycle = 0; cycle < TURN; cycle = cycle + 1) begin
                #1;
                turn_start = (cycle == 0);
                adapt_valid = (cycle == 4);
                adapt = adapt_valid;
                if (cycle == 0) begin
                    turn_channel = channel[4:0];
                    turn_fresh = fresh[0];
                    turn_rin = 8'h9a;
                    turn_sin = 8'h1c;
                    frame_count = fc[8:0];
                end
                @(posedge clk);
            end
            #1;
            turn_start = 1'b0;
            adapt_valid = 1'b0;
            while (!idle) begin
                @(posedge clk);
            end
            repeat (3) @(posedge clk);
        end
    endtask

    // the first turns after reset are fresh, as the sequencer launches them
    initial begin
        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        drive_turn(6, 301, 1);
        drive_turn(6, 302, 0);
        drive_turn(21, 302, 1);
        drive_turn(21, 303, 0);

        $display("turns %0d, aligner edges %0d, undefined bases %0d", turns, edges, errors);
        if (edges < 4 * (512 / LANES)) begin
            $display("the aligner ran for too few edges");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #(4 * (TURN + 200) * 9.615 + 10000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
