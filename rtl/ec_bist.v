module ec_bist #(
    parameter SOUTH_STAGES = 0,
    parameter NORTH_STAGES = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        bist_go,
    output reg         bist_busy,
    output reg         bist_done,
    output reg         bist_fail,
    output reg  [11:0] bist_map,

    output wire        bist_s_en,
    output wire        bist_s_men,
    output wire        bist_s_wen,
    output wire        bist_s_ren,
    output wire [9:0]  bist_s_addr,
    output wire        bist_s_data,
    output wire        bist_s_check,
    output wire        bist_s_expect,

    output wire        bist_n_en,
    output wire        bist_n_men,
    output wire        bist_n_wen,
    output wire        bist_n_ren,
    output wire [9:0]  bist_n_addr,
    output wire        bist_n_data,
    output wire        bist_n_check,
    output wire        bist_n_expect,

    input  wire [5:0]  can_s_mismatch,
    input  wire [3:0]  can_n_mismatch,
    input  wire [1:0]  sup_n_mismatch
);

    wire        south_done;
    wire        north_done;
    reg         south_finished;
    reg         north_finished;
    wire        gclk;

    ec_bist_gen #(
        .CHECK_DELAY (2 + SOUTH_STAGES)
    ) u_gen_south (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .start       (bist_go),
        .done        (south_done),
        .bist_en     (bist_s_en),
        .bist_men    (bist_s_men),
        .bist_wen    (bist_s_wen),
        .bist_ren    (bist_s_ren),
        .bist_addr   (bist_s_addr),
        .bist_data   (bist_s_data),
        .bist_check  (bist_s_check),
        .bist_expect (bist_s_expect)
    );

    ec_bist_gen #(
        .CHECK_DELAY (2 + NORTH_STAGES)
    ) u_gen_north (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .start       (bist_go),
        .done        (north_done),
        .bist_en     (bist_n_en),
        .bist_men    (bist_n_men),
        .bist_wen    (bist_n_wen),
        .bist_ren    (bist_n_ren),
        .bist_addr   (bist_n_addr),
        .bist_data   (bist_n_data),
        .bist_check  (bist_n_check),
        .bist_expect (bist_n_expect)
    );

    ec_clock_gate u_gate (
        .clk         (clk),
        .enable      (bist_go | bist_busy | bist_done),
        .test_enable (test_mode),
        .gclk        (gclk)
    );

    // bist_map order: coefficient banks 0 to 3 (lo, hi), hist0, hist1, ana, syn
    wire [11:0] mismatch = {sup_n_mismatch, can_s_mismatch[5:4], can_n_mismatch, can_s_mismatch[3:0]};
    wire        south_over = south_finished | south_done;
    wire        north_over = north_finished | north_done;
    wire        run_over = bist_busy & south_over & north_over;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            bist_map <= 12'd0;
            south_finished <= 1'b0;
            north_finished <= 1'b0;
        end else begin
            bist_done <= run_over;

            if (bist_go) begin
                bist_busy <= 1'b1;
                bist_fail <= 1'b0;
                bist_map <= 12'd0;
                south_finished <= 1'b0;
                north_finished <= 1'b0;
            end else if (bist_busy) begin
                bist_map <= bist_map | mismatch;
                south_finished <= south_over;
                north_finished <= north_over;
                if (run_over) begin
                    bist_busy <= 1'b0;
                    bist_fail <= |(bist_map | mismatch);
                end
            end
        end
    end

endmodule
