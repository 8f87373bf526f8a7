`timescale 1ns/1ps

module ec_bist_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         bist_go = 1'b0;
    wire        bist_busy;
    wire        bist_done;
    wire        bist_fail;
    wire [11:0] bist_map;

    wire        s_en, s_men, s_wen, s_ren, s_data, s_check, s_expect;
    wire        n_en, n_men, n_wen, n_ren, n_data, n_check, n_expect;
    wire [9:0]  s_addr, n_addr;
    wire [5:0]  can_s_mismatch;
    wire [3:0]  can_n_mismatch;
    wire [1:0]  sup_n_mismatch;

    integer errors = 0;
    integer checks = 0;

    always #4.8075 clk = ~clk;

    ec_bist dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .bist_go        (bist_go),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_map       (bist_map),
        .bist_s_en      (s_en),
        .bist_s_men     (s_men),
        .bist_s_wen     (s_wen),
        .bist_s_ren     (s_ren),
        .bist_s_addr    (s_addr),
        .bist_s_data    (s_data),
        .bist_s_check   (s_check),
        .bist_s_expect  (s_expect),
        .bist_n_en      (n_en),
        .bist_n_men     (n_men),
        .bist_n_wen     (n_wen),
        .bist_n_ren     (n_ren),
        .bist_n_addr    (n_addr),
        .bist_n_data    (n_data),
        .bist_n_check   (n_check),
        .bist_n_expect  (n_expect),
        .can_s_mismatch (can_s_mismatch),
        .can_n_mismatch (can_n_mismatch),
        .sup_n_mismatch (sup_n_mismatch)
    );

    // behavioural macros in bist_map order, each 64 bits wide for simplicity
    // 0-3 and 8-9 hang on the south bus, the rest on the north bus
    reg  [63:0] memory [0:11][0:1023];
    reg  [63:0] dout [0:11];
    reg  [63:0] capture [0:11];
    reg  [11:0] mismatch;
    reg  [11:0] width32;
    integer     stuck_macro = -1;
    integer     stuck_address = 0;
    integer     stuck_bit = 0;
    reg         stuck_value = 1'b0;
    integer     m;

    function automatic south_side(input integer index);
        south_side = (index < 4) | (index == 8) | (index == 9);
    endfunction

    initial width32 = 12'b0000_1111_1111;

    always @(posedge clk) begin
        for (m = 0; m < 12; m = m + 1) begin
            if (south_side(m)) begin
                if (s_en & s_men & s_wen)
                    memory[m][s_addr] <= {64{s_data}};
                if (s_en & s_men & s_ren)
                    dout[m] <= memory[m][s_addr];
                capture[m] <= dout[m];
                mismatch[m] <= s_check & (capture[m] != (width32[m] ? {32'd0, {32{s_expect}}} : {64{s_expect}}));
            end else begin
                if (n_en & n_men & n_wen)
                    memory[m][n_addr] <= {64{n_data}};
                if (n_en & n_men & n_ren)
                    dout[m] <= memory[m][n_addr];
                capture[m] <= dout[m];
                mismatch[m] <= n_check & (capture[m] != (width32[m] ? {32'd0, {32{n_expect}}} : {64{n_expect}}));
            end
        end
    end

    // write masks the upper half of the narrow macros and applies the stuck bit
    always @(negedge clk) begin
        for (m = 0; m < 12; m = m + 1) begin
            if (width32[m])
                memory[m][south_side(m) ? s_addr : n_addr][63:32] = 32'd0;
        end
        if (stuck_macro >= 0)
            memory[stuck_macro][stuck_address][stuck_bit] = stuck_value;
    end

    assign can_s_mismatch = {mismatch[9:8], mismatch[3:0]};
    assign can_n_mismatch = mismatch[7:4];
    assign sup_n_mismatch = mismatch[11:10];

    // bus protocol checks
    reg  [3:0]  s_men_history = 4'd0;
    reg  [2:0]  s_ren_history = 3'd0;
    reg  [2:0]  n_ren_history = 3'd0;
    reg         s_en_last = 1'b0;
    integer     guard_after = 0;
    integer     cycle = 0;
    integer     writes;
    integer     reads;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        s_men_history <= {s_men_history[2:0], s_men};
        s_ren_history <= {s_ren_history[1:0], s_ren};
        n_ren_history <= {n_ren_history[1:0], n_ren};
        s_en_last <= s_en;

        if (s_en != s_en_last) begin
            checks = checks + 1;
            if (s_men | s_men_history[0] | s_men_history[1]) begin
                $display("ERROR cycle %0d: memory enable within two cycles before the BIST_EN edge", cycle);
                errors = errors + 1;
            end
            guard_after = 2;
        end else if (guard_after > 0) begin
            guard_after = guard_after - 1;
            if (s_men) begin
                $display("ERROR cycle %0d: memory enable within two cycles after the BIST_EN edge", cycle);
                errors = errors + 1;
            end
        end

        if ((s_check !== s_ren_history[1]) || (n_check !== n_ren_history[1])) begin
            $display("ERROR cycle %0d: check strobe not two cycles after the read", cycle);
            errors = errors + 1;
        end

        if ((s_men | n_men) & ~(s_en & n_en)) begin
            $display("ERROR cycle %0d: memory enable while BIST_EN is low", cycle);
            errors = errors + 1;
        end

        if ({s_en, s_men, s_wen, s_ren, s_addr, s_data} !== {n_en, n_men, n_wen, n_ren, n_addr, n_data}) begin
            $display("ERROR cycle %0d: south and north buses differ", cycle);
            errors = errors + 1;
        end

        if (s_men & s_wen)
            writes = writes + 1;
        if (s_men & s_ren)
            reads = reads + 1;
    end

    task automatic run(input integer macro, input integer address, input integer bit_index, input reg value,
                       input [11:0] expected_map);
        integer start;
        integer length;
        begin
            stuck_macro = macro;
            stuck_address = address;
            stuck_bit = bit_index;
            stuck_value = value;
            writes = 0;
            reads = 0;

            @(negedge clk);
            bist_go = 1'b1;
            @(negedge clk);
            bist_go = 1'b0;
            start = cycle;
            if (!bist_busy) begin
                $display("ERROR: bist_busy not raised after bist_go");
                errors = errors + 1;
            end

            while (!bist_done && (cycle - start < 20000))
                @(negedge clk);
            length = cycle - start;
            @(negedge clk);

            checks = checks + 4;
            if (length >= 12000) begin
                $display("ERROR: run took %0d cycles", length);
                errors = errors + 1;
            end
            if (bist_busy || bist_done) begin
                $display("ERROR: busy or done still high after the done pulse");
                errors = errors + 1;
            end
            if (writes != 5 * 1024 || reads != 5 * 1024) begin
                $display("ERROR: %0d writes and %0d reads, expected 5120 of each", writes, reads);
                errors = errors + 1;
            end
            if (bist_map !== expected_map || bist_fail !== (expected_map != 12'd0)) begin
                $display("ERROR: bist_map %03x fail %b, expected map %03x", bist_map, bist_fail, expected_map);
                errors = errors + 1;
            end
            $display("run: stuck macro %0d, %0d cycles, bist_map %03x, bist_fail %b", macro, length, bist_map,
                     bist_fail);

            repeat (20) @(negedge clk);
        end
    endtask

    initial begin
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        run(-1, 0, 0, 1'b0, 12'h000);
        run(5, 517, 30, 1'b1, 12'h020);
        run(9, 0, 63, 1'b0, 12'h200);
        run(11, 1023, 0, 1'b1, 12'h800);
        run(2, 1, 7, 1'b0, 12'h004);
        run(-1, 0, 0, 1'b0, 12'h000);

        if (errors == 0)
            $display("ec_bist_tb: %0d checks, PASS", checks);
        else
            $display("ec_bist_tb: %0d errors, FAIL", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("ec_bist_tb: watchdog expired, FAIL");
        $finish;
    end

endmodule
