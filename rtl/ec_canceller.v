module ec_canceller #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        turn_start,
    input  wire [4:0]  turn_channel,
    input  wire        turn_fresh,
    input  wire [7:0]  turn_rin,
    input  wire [7:0]  turn_sin,
    input  wire        turn_law,
    input  wire [8:0]  frame_count,
    input  wire [15:0] turn_mu,
    input  wire [15:0] turn_delta,
    input  wire [15:0] turn_floor,
    input  wire        adapt_valid,
    input  wire        adapt,

    output reg         res_valid,
    output reg  [4:0]  res_channel,
    output reg  [15:0] res_e,
    output reg  [15:0] res_x,
    output reg         res_adapt,
    output reg         res_fresh,
    output wire [31:0] p_active,
    output wire        idle,

    input  wire        bist_s_en,
    input  wire        bist_s_men,
    input  wire        bist_s_wen,
    input  wire        bist_s_ren,
    input  wire [9:0]  bist_s_addr,
    input  wire        bist_s_data,
    input  wire        bist_s_check,
    input  wire        bist_s_expect,
    output reg  [5:0]  bist_s_mismatch,

    input  wire        bist_n_en,
    input  wire        bist_n_men,
    input  wire        bist_n_wen,
    input  wire        bist_n_ren,
    input  wire [9:0]  bist_n_addr,
    input  wire        bist_n_data,
    input  wire        bist_n_check,
    input  wire        bist_n_expect,
    output reg  [3:0]  bist_n_mismatch
);

    localparam PASS = 512 / LANES;
    localparam TURN = PASS + 8;
    localparam BUS = 16 * LANES;
    localparam WORD_BITS = (LANES == 4) ? 1 : 2;
    localparam NEW_CODE_CYCLE = PASS + 3;

    // turn counter
    reg       turn_active;
    reg [8:0] turn_cycle;
    reg       turn_parity;
    reg [2:0] hist_skew;

    wire       next_valid = turn_start | (turn_active & (turn_cycle != TURN - 1));
    wire [8:0] next_cycle = turn_start ? 9'd1 : turn_cycle + 9'd1;
    wire       word_next = next_valid & (next_cycle >= 9'd2) & (next_cycle <= PASS + 1);
    wire [8:0] group_next = next_cycle - 9'd2;

    wire [8:0] frame_previous = frame_count - 9'd1;
    wire [3:0] skew_numerator = 4'd6 + LANES - {1'b0, frame_previous[2:0]};

    reg  decision_valid;
    reg  decision_adapt;
    reg  decision_parity;

    wire turn_enable = turn_start | turn_active | adapt_valid;
    wire turn_clk;

    ec_clock_gate u_gate_turn (
        .clk         (clk),
        .enable      (turn_enable),
        .test_enable (test_mode),
        .gclk        (turn_clk)
    );

    always @(posedge turn_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_active <= 1'b0;
            turn_cycle <= 9'd0;
            turn_parity <= 1'b0;
            hist_skew <= 3'd0;
            decision_valid <= 1'b0;
            decision_adapt <= 1'b0;
            decision_parity <= 1'b0;
        end else begin
            turn_active <= next_valid;
            if (next_valid) begin
                turn_cycle <= next_cycle;
            end
            if (turn_start) begin
                turn_parity <= !turn_parity;
                hist_skew <= skew_numerator / LANES;
                decision_valid <= 1'b0;
            end else if (adapt_valid) begin
                decision_valid <= 1'b1;
                decision_adapt <= adapt;
                decision_parity <= turn_parity;
            end
        end
    end

    // word pipeline, stage k holds the word read k cycles ago
    reg [6:0] word_valid;
    reg [5:0] word_first;
    reg [6:0] word_last;
    reg [6:0] word_fresh;
    reg [3:0] word_side;
    reg [3:0] word_parity;
    reg [6:4] word_adapt;
    reg [6:4] word_decided;

    wire pipe_enable = word_next | (|word_valid);
    wire pipe_clk;

    ec_clock_gate u_gate_pipe (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (test_mode),
        .gclk        (pipe_clk)
    );

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 7'd0;
        end else begin
            word_valid <= {word_valid[5:0], word_next};
        end
    end

    always @(posedge pipe_clk) begin
        word_first <= {word_first[4:0], group_next == 9'd0};
        word_last <= {word_last[5:0], group_next == PASS - 1};
        word_fresh <= {word_fresh[5:0], turn_fresh};
        word_side <= {word_side[2:0], turn_channel[4]};
        word_parity <= {word_parity[2:0], turn_parity};
        word_adapt <= {word_adapt[5:4], decision_adapt};
        word_decided <= {word_decided[5:4], decision_valid & (decision_parity == word_parity[3])};
    end

    // a word may reach port B only under its own turn's decision
    always @(posedge pipe_clk) begin
        if (word_valid[6]) begin
            assert (word_decided[6]);
        end
    end

    // BIST read flags, one per side
    reg [1:0] bist_read;

    wire bist_clk;

    ec_clock_gate u_gate_bist (
        .clk         (clk),
        .enable      (bist_s_en | bist_n_en),
        .test_enable (test_mode),
        .gclk        (bist_clk)
    );

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read <= 2'b00;
        end else begin
            bist_read <= {bist_n_en & bist_n_men & bist_n_ren, bist_s_en & bist_s_men & bist_s_ren};
        end
    end

    // coefficient address, enable and capture registers by side, each with its own turn counter
    wire [19:0]      read_addr;
    wire [19:0]      write_addr;
    wire [7:0]       read_men;
    wire [7:0]       write_men;
    wire [7:0]       capture_load;
    wire [3:0]       capture_clk;
    wire [255:0]     coef_dout;
    wire [255:0]     coef_capture;
    wire [2*BUS-1:0] side_bus;
    wire [BUS-1:0]   write_bus;

    genvar side;
    genvar m;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            reg [6:0]     valid;
            reg [5:0]     bank;
            reg [5:0]     half;
            reg [9:0]     addr [0:5];
            reg [3:0]     macro_read;
            reg [3:0]     macro_loaded;
            reg [3:0]     macro_write;
            reg [9:0]     addr_write;
            reg [BUS-1:0] bus;

            reg        side_active;
            reg [8:0]  side_cycle;

            // a fresh turn reads no coefficient, the final mux supplies zero instead
            wire       side_start = turn_start & (turn_channel[4] == side);
            wire       side_next_valid = side_start | (side_active & (side_cycle != PASS + 1));
            wire [8:0] side_next_cycle = side_start ? 9'd1 : side_cycle + 9'd1;
            wire [8:0] side_group = side_next_cycle - 9'd2;
            wire       mine = side_next_valid & (side_next_cycle >= 9'd2);
            wire [9:0] addr_next = (LANES == 4) ? {turn_channel[2:0], side_group[6:0]} :
                                                  {turn_channel[2:0], side_group[7:1]};
            wire       half_next = (LANES == 4) ? 1'b0 : side_group[0];
            wire       write_next = valid[5] & (word_adapt[5] | word_fresh[5]);
            wire [127:0] side_capture = coef_capture[128*side +: 128];
            wire [3:0]   read_select;
            wire [3:0]   write_select;
            wire       side_clk;

            ec_clock_gate u_gate_side (
                .clk         (clk),
                .enable      (side_start | side_active | (|valid)),
                .test_enable (test_mode),
                .gclk        (side_clk)
            );

            always @(posedge side_clk or negedge rst_n) begin
                if (!rst_n) begin
                    side_active <= 1'b0;
                    side_cycle <= 9'd0;
                    valid <= 7'd0;
                    macro_read <= 4'd0;
                    macro_loaded <= 4'd0;
                    macro_write <= 4'd0;
                end else begin
                    side_active <= side_next_valid;
                    if (side_next_valid) begin
                        side_cycle <= side_next_cycle;
                    end
                    valid <= {valid[5:0], mine};
                    macro_loaded <= macro_read;
                    macro_read <= read_select;
                    macro_write <= write_select;
                end
            end

            always @(posedge side_clk) begin
                bank <= {bank[4:0], turn_channel[3]};
                half <= {half[4:0], half_next};
                addr[0] <= addr_next;
                addr[1] <= addr[0];
                addr[2] <= addr[1];
                addr[3] <= addr[2];
                addr[4] <= addr[3];
                addr[5] <= addr[4];
                addr_write <= addr[5];
            end

            // bank mux of this side
            if (LANES == 4) begin : g_bank_mux
                always @(posedge side_clk) begin
                    bus <= bank[2] ? side_capture[127:64] : side_capture[63:0];
                end
            end else begin : g_macro_mux
                always @(posedge side_clk) begin
                    bus <= side_capture[32*{bank[2], half[2]} +: BUS];
                end
            end

            // capture beside each macro, no logic on DOUT
            for (m = 0; m < 4; m = m + 1) begin : g_macro
                reg [31:0] capture;

                wire bank_match = (m / 2 == 1);
                wire half_match = (m % 2 == 1);

                assign read_select[m] = mine & !turn_fresh & (turn_channel[3] == bank_match) &
                                        ((LANES == 4) | (half_next == half_match));
                assign write_select[m] = write_next & (bank[5] == bank_match) & ((LANES == 4) | (half[5] == half_match));

                // a macro that was not read holds DOUT, so it is captured again unchanged
                always @(posedge capture_clk[2*side + m/2]) begin
                    capture <= coef_dout[32*(4*side + m) +: 32];
                end

                assign capture_load[4*side + m] = macro_loaded[m] | bist_read[side];
                assign coef_capture[32*(4*side + m) +: 32] = capture;
            end

            for (m = 0; m < 2; m = m + 1) begin : g_bank_gate
                ec_clock_gate u_gate_capture (
                    .clk         (clk),
                    .enable      (capture_load[4*side + 2*m] | capture_load[4*side + 2*m + 1]),
                    .test_enable (test_mode),
                    .gclk        (capture_clk[2*side + m])
                );
            end

            assign read_addr[10*side +: 10] = addr[0];
            assign write_addr[10*side +: 10] = addr_write;
            assign read_men[4*side +: 4] = macro_read;
            assign write_men[4*side +: 4] = macro_write;
            assign side_bus[BUS*side +: BUS] = bus;
        end
    endgenerate

    // coefficient macros
    ec_sram_2p1024x32 coef_b0_lo (
        .clk       (clk),
        .test_mode (test_mode),
        .a_men     (read_men[0]),
        .a_addr    (read_addr[9:0]),
        .a_dout    (coef_dout[31:0]),
        .b_men     (write_men[0]),
        .b_wen     (write_men[0]),
        .b_addr    (write_addr[9:0]),
        .b_din     (write_bus[31:0]),
        .bist_en   (bist_s_en),
        .bist_men  (bist_s_men),
        .bist_wen  (bist_s_wen),
        .bist_ren  (bist_s_ren),
        .bist_addr (bist_s_addr),
        .bist_din  ({32{bist_s_data}})
    );

    ec_sram_2p1024x32 coef_b0_hi (
        .clk       (clk),
        .test_mode (test_mode),
        .a_men     (read_men[1]),
        .a_addr    (read_addr[9:0]),
        .a_dout    (coef_dout[63:32]),
        .b_men     (write_men[1]),
        .b_wen     (write_men[1]),
        .b_addr    (write_addr[9:0]),
        .b_din     (write_bus[BUS-1:BUS-32]),
        .bist_en   (bist_s_en),
        .bist_men  (bist_s_men),
        .bist_wen  (bist_s_wen),
        .bist_ren  (bist_s_ren),
        .bist_addr (bist_s_addr),
        .bist_din  ({32{bist_s_data}})
    );

    ec_sram_2p1024x32 coef_b1_lo (
        .clk       (clk),
        .test_mode (test_mode),
        .a_men     (read_men[2]),
        .a_addr    (read_addr[9:0]),
        .a_dout    (coef_dout[95:64]),
        .b_men     (write_men[2]),
        .b_wen     (write_men[2]),
        .b_addr    (write_addr[9:0]),
        .b_din     (write_bus[31:0]),
        .bist_en   (bist_s_en),
        .bist_men  (bist_s_men),
        .bist_wen  (bist_s_wen),
        .bist_ren  (bist_s_ren),
        .bist_addr (bist_s_addr),
        .bist_din  ({32{bist_s_data}})
    );

    ec_sram_2p1024x32 coef_b1_hi (
        .clk       (clk),
        .test_mode (test_mode),
        .a_men     (read_men[3]),
        .a_addr    (read_addr[9:0]),
        .a_dout    (coef_dout[127:96]),
        .b_men     (write_men[3]),
        .b_wen     (write_men[3]),
        .b_addr    (write_addr[9:0]),
        .b_din     (write_bus[BUS-1:BUS-32]),
        .bist_en   (bist_s_en),
        .bist_men  (bist_s_men),
        .bist_wen  (bist_s_wen),
        .bist_ren  (bist_s_ren),
        .bist_addr (bist_s_addr),
        .bist_din  ({32{bist_s_data}})
    );

    ec_sram_2p1024x32 coef_b2_lo (
        .clk       (clk),
        .test_mode (test_mode),
        .a_men     (read_men[4]),
        .a_addr    (read_addr[19:10]),
        .a_dout    (coef_dout[159:128]),
        .b_men     (write_men[4]),
        .b_wen     (write_men[4]),
        .b_addr    (write_addr[19:10]),
        .b_din     (write_bus[31:0]),
        .bist_en   (bist_n_en),
        .bist_men  (bist_n_men),
        .bist_wen  (bist_n_wen),
        .bist_ren  (bist_n_ren),
        .bist_addr (bist_n_addr),
        .bist_din  ({32{bist_n_data}})
    );

    ec_sram_2p1024x32 coef_b2_hi (
        .clk       (clk),
        .test_mode (test_mode),
        .a_men     (read_men[5]),
        .a_addr    (read_addr[19:10]),
        .a_dout    (coef_dout[191:160]),
        .b_men     (write_men[5]),
        .b_wen     (write_men[5]),
        .b_addr    (write_addr[19:10]),
        .b_din     (write_bus[BUS-1:BUS-32]),
        .bist_en   (bist_n_en),
        .bist_men  (bist_n_men),
        .bist_wen  (bist_n_wen),
        .bist_ren  (bist_n_ren),
        .bist_addr (bist_n_addr),
        .bist_din  ({32{bist_n_data}})
    );

    ec_sram_2p1024x32 coef_b3_lo (
        .clk       (clk),
        .test_mode (test_mode),
        .a_men     (read_men[6]),
        .a_addr    (read_addr[19:10]),
        .a_dout    (coef_dout[223:192]),
        .b_men     (write_men[6]),
        .b_wen     (write_men[6]),
        .b_addr    (write_addr[19:10]),
        .b_din     (write_bus[31:0]),
        .bist_en   (bist_n_en),
        .bist_men  (bist_n_men),
        .bist_wen  (bist_n_wen),
        .bist_ren  (bist_n_ren),
        .bist_addr (bist_n_addr),
        .bist_din  ({32{bist_n_data}})
    );

    ec_sram_2p1024x32 coef_b3_hi (
        .clk       (clk),
        .test_mode (test_mode),
        .a_men     (read_men[7]),
        .a_addr    (read_addr[19:10]),
        .a_dout    (coef_dout[255:224]),
        .b_men     (write_men[7]),
        .b_wen     (write_men[7]),
        .b_addr    (write_addr[19:10]),
        .b_din     (write_bus[BUS-1:BUS-32]),
        .bist_en   (bist_n_en),
        .bist_men  (bist_n_men),
        .bist_wen  (bist_n_wen),
        .bist_ren  (bist_n_ren),
        .bist_addr (bist_n_addr),
        .bist_din  ({32{bist_n_data}})
    );

    // history port
    reg [1:0] hist_men;
    reg       hist_wen;
    reg       hist_ren;
    reg [9:0] hist_addr;
    reg [7:0] hist_code;
    reg [7:0] hist_mask;
    reg       hist_parity;
    reg [1:0] hist_loaded;
    reg       hist_loaded_parity;
    reg       align_load;
    reg       align_parity;
    reg       align_macro;

    // words 0 and 1 are read in cycles 1 and 2, later words every 8/LANES cycles, moved by hist_skew so
    // that each word lands in the aligner after the word two before it has been used up
    wire [8:0] read_offset = next_cycle + {6'd0, hist_skew} - 9'd2;
    wire [8:0] read_order = read_offset >> WORD_BITS;
    wire       read_slot = (next_cycle >= 9'd3) & (read_offset[WORD_BITS-1:0] == 0) &
                           (read_order >= 9'd2) & (read_order <= 9'd64);
    wire       read_next = next_valid & !turn_fresh & ((next_cycle == 9'd1) | (next_cycle == 9'd2) | read_slot);
    wire [5:0] read_count = (next_cycle == 9'd1) ? 6'd0 : (next_cycle == 9'd2) ? 6'd1 : read_order[5:0];
    wire [5:0] read_word = frame_previous[8:3] - read_count;
    // a fresh turn reads no history and writes silence over its 64 words in cycles 1 to 64
    wire       silence_next = next_valid & turn_fresh & (next_cycle <= 9'd64);
    wire       code_next = next_valid & (next_cycle == NEW_CODE_CYCLE);
    wire       hist_access = read_next | silence_next | code_next;
    wire [7:0] silence_code = turn_law ? 8'hd5 : 8'hff;

    wire       hist_clk;

    ec_clock_gate u_gate_hist (
        .clk         (clk),
        .enable      (next_valid | (|hist_men) | (|hist_loaded) | align_load),
        .test_enable (test_mode),
        .gclk        (hist_clk)
    );

    always @(posedge hist_clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_men <= 2'b00;
            hist_wen <= 1'b0;
            hist_ren <= 1'b0;
            hist_loaded <= 2'b00;
            align_load <= 1'b0;
        end else begin
            hist_men <= {hist_access & turn_channel[4], hist_access & !turn_channel[4]};
            hist_wen <= silence_next | code_next;
            hist_ren <= read_next;
            hist_loaded <= hist_men & {2{hist_ren}};
            align_load <= |hist_loaded;
        end
    end

    always @(posedge hist_clk) begin
        if (code_next) begin
            hist_addr <= {turn_channel[3:0], frame_count[8:3]};
            hist_code <= turn_rin;
            hist_mask <= 8'd1 << frame_count[2:0];
        end else if (silence_next) begin
            hist_addr <= {turn_channel[3:0], next_cycle[5:0] - 6'd1};
            hist_code <= silence_code;
            hist_mask <= 8'hff;
        end else if (read_next) begin
            hist_addr <= {turn_channel[3:0], read_word};
        end
        hist_parity <= read_word[0];
        hist_loaded_parity <= hist_parity;
        align_parity <= hist_loaded_parity;
        align_macro <= hist_loaded[1];
    end

    wire [63:0] hist_din = {8{hist_code}};
    wire [63:0] hist_bm;
    wire [63:0] hist_dout0;
    wire [63:0] hist_dout1;
    wire [1:0]  hist_capture_load = hist_loaded | {2{bist_read[0]}};
    wire [1:0]  hist_capture_clk;
    reg  [63:0] hist_capture0;
    reg  [63:0] hist_capture1;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_mask
            assign hist_bm[8*byte_index +: 8] = {8{hist_mask[byte_index]}};
        end
    endgenerate

    ec_clock_gate u_gate_hist_capture0 (
        .clk         (clk),
        .enable      (hist_capture_load[0]),
        .test_enable (test_mode),
        .gclk        (hist_capture_clk[0])
    );

    ec_clock_gate u_gate_hist_capture1 (
        .clk         (clk),
        .enable      (hist_capture_load[1]),
        .test_enable (test_mode),
        .gclk        (hist_capture_clk[1])
    );

    always @(posedge hist_capture_clk[0]) begin
        hist_capture0 <= hist_dout0;
    end

    always @(posedge hist_capture_clk[1]) begin
        hist_capture1 <= hist_dout1;
    end

    ec_sram_1p1024x64 hist0 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (hist_men[0]),
        .wen       (hist_wen),
        .ren       (hist_ren),
        .addr      (hist_addr),
        .din       (hist_din),
        .bm        (hist_bm),
        .dout      (hist_dout0),
        .bist_en   (bist_s_en),
        .bist_men  (bist_s_men),
        .bist_wen  (bist_s_wen),
        .bist_ren  (bist_s_ren),
        .bist_addr (bist_s_addr),
        .bist_din  ({64{bist_s_data}})
    );

    ec_sram_1p1024x64 hist1 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (hist_men[1]),
        .wen       (hist_wen),
        .ren       (hist_ren),
        .addr      (hist_addr),
        .din       (hist_din),
        .bm        (hist_bm),
        .dout      (hist_dout1),
        .bist_en   (bist_s_en),
        .bist_men  (bist_s_men),
        .bist_wen  (bist_s_wen),
        .bist_ren  (bist_s_ren),
        .bist_addr (bist_s_addr),
        .bist_din  ({64{bist_s_data}})
    );

    // aligner
    reg  [3:0]               align_base;
    wire [(LANES+1)*16-1:0] samples;
    wire                     align_clk;

    ec_clock_gate u_gate_align (
        .clk         (clk),
        .enable      (align_load | word_valid[2] | word_valid[3]),
        .test_enable (test_mode),
        .gclk        (align_clk)
    );

    // the base is reset because the first aligner edge after reset reads it before any word has set it, and
    // synthesis otherwise folds it into the lane 0 read port as a second register that can power up differently
    always @(posedge align_clk or negedge rst_n) begin
        if (!rst_n) begin
            align_base <= 4'd0;
        end else if (word_valid[2] & word_first[2]) begin
            align_base <= frame_count[3:0];
        end else if (word_valid[3]) begin
            align_base <= align_base - LANES;
        end
    end

    ec_hist_aligner #(
        .LANES (LANES)
    ) u_aligner (
        .clk         (align_clk),
        .load        (align_load),
        .load_parity (align_parity),
        .load_word   (align_macro ? hist_capture1 : hist_capture0),
        .first       (word_first[3]),
        .base        (align_base),
        .rin         (turn_rin),
        .fresh       (word_fresh[3]),
        .law         (turn_law),
        .samples     (samples)
    );

    // final read mux and lanes
    wire [1023:0]       power_flat;
    wire [511:0]        step_flat;
    wire [LANES*42-1:0] lane_acc;
    reg  [15:0]         lane_step;
    wire                lane_clk;

    wire [BUS-1:0] coef_bus = word_fresh[3] ? {BUS{1'b0}} :
                              word_side[3] ? side_bus[2*BUS-1:BUS] : side_bus[BUS-1:0];

    ec_clock_gate u_gate_lane (
        .clk         (clk),
        .enable      (word_valid[3] | word_valid[4] | word_valid[5]),
        .test_enable (test_mode),
        .gclk        (lane_clk)
    );

    always @(posedge lane_clk) begin
        if (word_valid[3] & word_first[3]) begin
            lane_step <= word_fresh[3] ? 16'd0 : step_flat[16*turn_channel +: 16];
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            ec_tap_lane u_lane (
                .clk        (lane_clk),
                .coef_in    (coef_bus[16*lane +: 16]),
                .x_product  (samples[16*lane +: 16]),
                .x_update   (samples[16*(lane+1) +: 16]),
                .step       (lane_step),
                .accumulate (word_valid[5]),
                .first      (word_first[5]),
                .acc        (lane_acc[42*lane +: 42]),
                .update     (write_bus[16*lane +: 16])
            );
        end
    endgenerate

    // reference power terms of the newest and the oldest sample
    wire               square_take = word_valid[4] & (word_first[4] | word_last[4]);
    wire signed [15:0] square_sample = word_first[4] ? samples[15:0] : samples[16*LANES +: 16];
    wire signed [11:0] square_root = square_sample[15:4];
    wire signed [23:0] square = square_root * square_root;

    reg  [21:0] square_new;
    reg  [21:0] square_old;
    reg  [15:0] sample_new;

    // drain
    reg  [2:0]          drain_valid;
    reg  [4:0]          drain_channel;
    reg                 drain_fresh;
    reg                 drain_adapt;
    reg  [7:0]          drain_sin;
    reg                 drain_law;
    reg  [15:0]         drain_mu;
    reg  [15:0]         drain_delta;
    reg  [15:0]         drain_floor;
    reg  [21*LANES-1:0] pair_sum;
    reg  [31:0]         power_old;
    reg  signed [41:0]  total;
    reg  [31:0]         power_new;
    reg  signed [15:0]  estimate;
    reg  [32:0]         denominator;
    reg                 below_floor;

    wire drain_start = word_valid[6] & word_last[6];
    wire divider_busy;
    wire divider_done;
    wire [15:0] divider_step;
    wire drain_clk;

    ec_clock_gate u_gate_drain (
        .clk         (clk),
        .enable      (square_take | drain_start | (|drain_valid) | res_valid),
        .test_enable (test_mode),
        .gclk        (drain_clk)
    );

    always @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_valid <= 3'd0;
            res_valid <= 1'b0;
        end else begin
            drain_valid <= {drain_valid[1:0], drain_start};
            res_valid <= drain_valid[2];
        end
    end

    always @(posedge drain_clk) begin
        if (square_take & word_first[4]) begin
            square_new <= square[21:0];
            sample_new <= square_sample;
        end
        if (square_take & word_last[4]) begin
            square_old <= square[21:0];
        end
    end

    wire signed [41:0] pair_total;
    wire signed [26:0] rounded = (total + 42'sd16384) >>> 15;
    wire signed [15:0] sin_sample;
    wire signed [16:0] residual = sin_sample - estimate;

    ec_law_expand u_expand_sin (
        .code   (drain_sin),
        .law    (drain_law),
        .sample (sin_sample)
    );

    genvar pair;
    wire [21*LANES-1:0] pair_next;

    generate
        for (pair = 0; pair < LANES / 2; pair = pair + 1) begin : g_pair
            assign pair_next[42*pair +: 42] = lane_acc[84*pair +: 42] + lane_acc[84*pair + 42 +: 42];
        end

        if (LANES == 4) begin : g_total4
            wire signed [41:0] pair_low = pair_sum[41:0];
            wire signed [41:0] pair_high = pair_sum[83:42];

            assign pair_total = pair_low + pair_high;
        end else begin : g_total2
            assign pair_total = pair_sum[41:0];
        end
    endgenerate

    // the turn inputs are still held in the last cycle of the turn, when the drain takes its copy
    always @(posedge drain_clk) begin
        if (drain_start) begin
            pair_sum <= pair_next;
            power_old <= turn_fresh ? 32'd0 : power_flat[32*turn_channel +: 32];
            drain_channel <= turn_channel;
            drain_fresh <= word_fresh[6];
            drain_adapt <= word_adapt[6];
            drain_sin <= turn_sin;
            drain_law <= turn_law;
            drain_mu <= turn_mu;
            drain_delta <= turn_delta;
            drain_floor <= turn_floor;
        end
        if (drain_valid[0]) begin
            total <= pair_total;
            power_new <= power_old + square_new - square_old;
        end
        if (drain_valid[1]) begin
            if (rounded > 27'sd32767) begin
                estimate <= 16'sd32767;
            end else if (rounded < -27'sd32768) begin
                estimate <= -16'sd32768;
            end else begin
                estimate <= rounded[15:0];
            end
            denominator <= {1'b0, power_new} + {9'd0, drain_delta, 8'd0};
            below_floor <= power_new < {8'd0, drain_floor, 8'd0};
        end
        if (drain_valid[2]) begin
            if (residual > 17'sd32767) begin
                res_e <= 16'sd32767;
            end else if (residual < -17'sd32768) begin
                res_e <= -16'sd32768;
            end else begin
                res_e <= residual[15:0];
            end
            res_channel <= drain_channel;
            res_x <= sample_new;
            res_adapt <= drain_adapt;
            res_fresh <= drain_fresh;
        end
    end

    // step for the next frame of the channel
    wire divider_clk;

    ec_clock_gate u_gate_divider (
        .clk         (clk),
        .enable      (res_valid | divider_busy | divider_done),
        .test_enable (test_mode),
        .gclk        (divider_clk)
    );

    ec_step_divider u_divider (
        .clk         (divider_clk),
        .rst_n       (rst_n),
        .start       (res_valid),
        .error       (res_e),
        .mu          (drain_mu),
        .denominator (denominator),
        .below_floor (below_floor),
        .busy        (divider_busy),
        .done        (divider_done),
        .step        (divider_step)
    );

    // per-channel power, step and p_active, gated by group of eight
    genvar group;
    genvar member;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_state
            reg [31:0] power [0:7];
            reg [15:0] step [0:7];
            reg [7:0]  active;

            wire power_write = drain_valid[1] & (drain_channel[4:3] == group);
            wire step_write = divider_done & (res_channel[4:3] == group);
            wire group_clk;

            ec_clock_gate u_gate_state (
                .clk         (clk),
                .enable      (power_write | step_write),
                .test_enable (test_mode),
                .gclk        (group_clk)
            );

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= 8'd0;
                end else if (power_write) begin
                    active[drain_channel[2:0]] <= power_new >= {8'd0, drain_floor, 8'd0};
                end
            end

            always @(posedge group_clk) begin
                if (power_write) begin
                    power[drain_channel[2:0]] <= power_new;
                end
                if (step_write) begin
                    step[res_channel[2:0]] <= divider_step;
                end
            end

            for (member = 0; member < 8; member = member + 1) begin : g_member
                assign power_flat[32*(8*group + member) +: 32] = power[member];
                assign step_flat[16*(8*group + member) +: 16] = step[member];
            end

            assign p_active[8*group +: 8] = active;
        end
    endgenerate

    // BIST compare on the capture registers
    wire [5:0] south_differs;
    wire [3:0] north_differs;

    genvar compare;
    generate
        for (compare = 0; compare < 4; compare = compare + 1) begin : g_compare
            assign south_differs[compare] = coef_capture[32*compare +: 32] != {32{bist_s_expect}};
            assign north_differs[compare] = coef_capture[32*(4 + compare) +: 32] != {32{bist_n_expect}};
        end
    endgenerate

    assign south_differs[4] = hist_capture0 != {64{bist_s_expect}};
    assign south_differs[5] = hist_capture1 != {64{bist_s_expect}};

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_s_mismatch <= 6'd0;
            bist_n_mismatch <= 4'd0;
        end else begin
            bist_s_mismatch <= {6{bist_s_check}} & south_differs;
            bist_n_mismatch <= {4{bist_n_check}} & north_differs;
        end
    end

    assign idle = !(turn_start | turn_active | (|drain_valid) | res_valid | divider_busy | divider_done);

    // turns must be spaced by at least TURN cycles
    always @(posedge turn_clk) begin
        if (turn_start) begin
            assert (!turn_active);
        end
    end

endmodule
