module musselshell #(
    parameter LANES = 2
) (
    input  wire       tdm_clk,
    input  wire       tdm_fs,
    input  wire       tdm_rin,
    input  wire       tdm_sin,
    output wire       tdm_sout,
    output wire       tdm_rout,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq,
    output wire       bist_fail,
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    wire        tdm_clk_pad;
    wire        tdm_fs_pad;
    wire        tdm_rin_pad;
    wire        tdm_sin_pad;
    wire        tdm_sout_core;
    wire        tdm_sout_en;
    wire        tdm_rout_core;
    wire        tdm_rout_en;
    wire        spi_sclk_pad;
    wire        spi_cs_n_pad;
    wire        spi_mosi_pad;
    wire        spi_miso_core;
    wire        spi_miso_en;
    wire        irq_core;
    wire        bist_fail_core;
    wire        clk_pad;
    wire        rst_n_pad;
    wire        test_mode_pad;

    // scan is stitched after placement, so these inputs have no load yet
    wire        scan_en_pad;
    wire [3:0]  scan_in_pad;

    // pad ring in placement order, west side
    (* keep *)
    sg13g2_IOPadVdd pad_w_vdd0 ();

    (* keep *)
    sg13g2_IOPadVss pad_w_vss0 ();

    (* keep *)
    sg13g2_IOPadIOVdd pad_w_iovdd ();

    sg13g2_IOPadIn pad_w_tdm_clk (
        .pad (tdm_clk),
        .p2c (tdm_clk_pad)
    );

    sg13g2_IOPadIn pad_w_tdm_fs (
        .pad (tdm_fs),
        .p2c (tdm_fs_pad)
    );

    sg13g2_IOPadIn pad_w_tdm_rin (
        .pad (tdm_rin),
        .p2c (tdm_rin_pad)
    );

    sg13g2_IOPadIn pad_w_tdm_sin (
        .pad (tdm_sin),
        .p2c (tdm_sin_pad)
    );

    sg13g2_IOPadTriOut16mA pad_w_tdm_sout (
        .pad    (tdm_sout),
        .c2p    (tdm_sout_core),
        .c2p_en (tdm_sout_en)
    );

    sg13g2_IOPadTriOut16mA pad_w_tdm_rout (
        .pad    (tdm_rout),
        .c2p    (tdm_rout_core),
        .c2p_en (tdm_rout_en)
    );

    (* keep *)
    sg13g2_IOPadIOVss pad_w_iovss ();

    (* keep *)
    sg13g2_IOPadVss pad_w_vss1 ();

    (* keep *)
    sg13g2_IOPadVdd pad_w_vdd1 ();

    // north side
    (* keep *)
    sg13g2_IOPadVdd pad_n_vdd0 ();

    (* keep *)
    sg13g2_IOPadVss pad_n_vss0 ();

    (* keep *)
    sg13g2_IOPadIOVdd pad_n_iovdd ();

    sg13g2_IOPadIn pad_n_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_pad)
    );

    sg13g2_IOPadIn pad_n_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_pad)
    );

    sg13g2_IOPadIn pad_n_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_pad)
    );

    sg13g2_IOPadTriOut16mA pad_n_spi_miso (
        .pad    (spi_miso),
        .c2p    (spi_miso_core),
        .c2p_en (spi_miso_en)
    );

    sg13g2_IOPadOut16mA pad_n_irq (
        .pad (irq),
        .c2p (irq_core)
    );

    sg13g2_IOPadOut16mA pad_n_bist_fail (
        .pad (bist_fail),
        .c2p (bist_fail_core)
    );

    (* keep *)
    sg13g2_IOPadIOVss pad_n_iovss ();

    (* keep *)
    sg13g2_IOPadVss pad_n_vss1 ();

    (* keep *)
    sg13g2_IOPadVdd pad_n_vdd1 ();

    // east side
    (* keep *)
    sg13g2_IOPadVdd pad_e_vdd0 ();

    (* keep *)
    sg13g2_IOPadVss pad_e_vss0 ();

    (* keep *)
    sg13g2_IOPadIOVdd pad_e_iovdd ();

    (* keep *)
    sg13g2_IOPadIn pad_e_scan_in2 (
        .pad (scan_in[2]),
        .p2c (scan_in_pad[2])
    );

    (* keep *)
    sg13g2_IOPadIn pad_e_scan_in3 (
        .pad (scan_in[3]),
        .p2c (scan_in_pad[3])
    );

    sg13g2_IOPadOut16mA pad_e_scan_out0 (
        .pad (scan_out[0]),
        .c2p (1'b0)
    );

    sg13g2_IOPadOut16mA pad_e_scan_out1 (
        .pad (scan_out[1]),
        .c2p (1'b0)
    );

    sg13g2_IOPadOut16mA pad_e_scan_out2 (
        .pad (scan_out[2]),
        .c2p (1'b0)
    );

    sg13g2_IOPadOut16mA pad_e_scan_out3 (
        .pad (scan_out[3]),
        .c2p (1'b0)
    );

    (* keep *)
    sg13g2_IOPadIOVss pad_e_iovss ();

    (* keep *)
    sg13g2_IOPadVss pad_e_vss1 ();

    (* keep *)
    sg13g2_IOPadVdd pad_e_vdd1 ();

    // south side
    (* keep *)
    sg13g2_IOPadVdd pad_s_vdd0 ();

    (* keep *)
    sg13g2_IOPadVss pad_s_vss0 ();

    (* keep *)
    sg13g2_IOPadIOVdd pad_s_iovdd ();

    sg13g2_IOPadIn pad_s_test_mode (
        .pad (test_mode),
        .p2c (test_mode_pad)
    );

    (* keep *)
    sg13g2_IOPadIn pad_s_scan_en (
        .pad (scan_en),
        .p2c (scan_en_pad)
    );

    sg13g2_IOPadIn pad_s_clk (
        .pad (clk),
        .p2c (clk_pad)
    );

    sg13g2_IOPadIn pad_s_rst_n (
        .pad (rst_n),
        .p2c (rst_n_pad)
    );

    (* keep *)
    sg13g2_IOPadIn pad_s_scan_in0 (
        .pad (scan_in[0]),
        .p2c (scan_in_pad[0])
    );

    (* keep *)
    sg13g2_IOPadIn pad_s_scan_in1 (
        .pad (scan_in[1]),
        .p2c (scan_in_pad[1])
    );

    (* keep *)
    sg13g2_IOPadIOVss pad_s_iovss ();

    (* keep *)
    sg13g2_IOPadVss pad_s_vss1 ();

    (* keep *)
    sg13g2_IOPadVdd pad_s_vdd1 ();

    // resets
    wire        core_rst_n;
    wire        datapath_rst_n;
    wire        core_soft_reset;
    wire        tdm_soft_reset;

    ec_reset_sync u_core_reset_sync (
        .clk       (clk_pad),
        .rst_n     (rst_n_pad),
        .test_mode (test_mode_pad),
        .rst_n_out (core_rst_n)
    );

    // the soft reset is masked in test mode, so scan shift never resets the datapath
    wire        datapath_reset_in = rst_n_pad & ~(core_soft_reset & ~test_mode_pad);

    ec_reset_sync u_datapath_reset_sync (
        .clk       (clk_pad),
        .rst_n     (datapath_reset_in),
        .test_mode (test_mode_pad),
        .rst_n_out (datapath_rst_n)
    );

    // trunk clock gate
    // Only the reset synchronisers, the frame and SPI request synchronisers and the enable below run on clk_pad.
    // Each wake term is a level that a gated register holds, so an event that arrives while the trunk is off stays
    // pending. A term true in one cycle opens the edge at the end of the next, so every unit raises its term one
    // cycle ahead of the edges that it needs. The hang-over is a margin for activity that no idle signal shows.
    localparam [1:0] HANG = 2'd3;

    wire        core_clk;
    wire        frame_wake;
    wire        request_pending;
    wire        sequencer_busy;
    wire        can_idle;
    wire        sup_idle;
    wire        bist_busy;
    wire        bist_done;
    wire        trunk_wake;
    reg  [1:0]  hang;
    reg         trunk_enable;

    // the resets are asynchronous and need no edge, so a held soft reset leaves the trunk closed
    assign trunk_wake = frame_wake | request_pending | sequencer_busy | bist_busy | bist_done | ~can_idle | ~sup_idle;

    always @(posedge clk_pad or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hang <= HANG;
            trunk_enable <= 1'b1;
        end else begin
            if (trunk_wake)
                hang <= HANG;
            else if (hang != 2'd0)
                hang <= hang - 2'd1;
            trunk_enable <= trunk_wake | (hang != 2'd0);
        end
    end

    ec_clock_gate u_trunk_gate (
        .clk         (clk_pad),
        .enable      (trunk_enable),
        .test_enable (test_mode_pad),
        .gclk        (core_clk)
    );

    // test clocks
    wire        tdm_clk_core;
    wire        spi_sclk_core;

    ec_clock_mux u_tdm_clock_mux (
        .clk_func  (tdm_clk_pad),
        .clk_test  (clk_pad),
        .test_mode (test_mode_pad),
        .clk_out   (tdm_clk_core)
    );

    ec_clock_mux u_spi_clock_mux (
        .clk_func  (spi_sclk_pad),
        .clk_test  (clk_pad),
        .test_mode (test_mode_pad),
        .clk_out   (spi_sclk_core)
    );

    // register fields
    wire [31:0]  ch_enable;
    wire [31:0]  law;
    wire [15:0]  mu;
    wire [15:0]  delta;
    wire [15:0]  power_floor;
    wire [7:0]   dt_threshold;
    wire [10:0]  holdoff;
    wire [8:0]   recovery;
    wire [15:0]  sx_floor;
    wire [3:0]   gain_floor;
    wire         alc_enable;
    wire [15:0]  alc_target;
    wire [15:0]  alc_noise;
    wire [255:0] slot_map;
    wire         bist_request;

    // status
    wire         bist_go;
    wire [11:0]  bist_map;
    wire         bist_pending;
    wire         frame_overrun;
    wire [15:0]  frame_cycles;

    ec_spi_regs u_spi_regs (
        .spi_sclk        (spi_sclk_core),
        .spi_cs_n        (spi_cs_n_pad),
        .spi_mosi        (spi_mosi_pad),
        .spi_miso        (spi_miso_core),
        .spi_miso_en     (spi_miso_en),
        .clk             (clk_pad),
        .core_clk        (core_clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode_pad),
        .ch_enable       (ch_enable),
        .law             (law),
        .mu              (mu),
        .delta           (delta),
        .power_floor     (power_floor),
        .dt_threshold    (dt_threshold),
        .holdoff         (holdoff),
        .recovery        (recovery),
        .sx_floor        (sx_floor),
        .gain_floor      (gain_floor),
        .alc_enable      (alc_enable),
        .alc_target      (alc_target),
        .alc_noise       (alc_noise),
        .slot_map        (slot_map),
        .tdm_soft_reset  (tdm_soft_reset),
        .core_soft_reset (core_soft_reset),
        .bist_request    (bist_request),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail_core),
        .bist_map        (bist_map),
        .bist_pending    (bist_pending),
        .frame_overrun   (frame_overrun),
        .frame_cycles    (frame_cycles),
        .irq             (irq_core),
        .request_pending (request_pending)
    );

    // tdm port
    wire         frame_start;
    wire [4:0]   rd_channel;
    wire [7:0]   rd_rin;
    wire [7:0]   rd_sin;
    wire [4:0]   wr_channel;
    wire         sout_we;
    wire [7:0]   sout_code;
    wire         rout_we;
    wire [7:0]   rout_code;
    wire         frame_done;

    ec_tdm_port u_tdm_port (
        .tdm_clk     (tdm_clk_core),
        .rst_n       (rst_n_pad),
        .soft_reset  (tdm_soft_reset),
        .test_mode   (test_mode_pad),
        .tdm_fs      (tdm_fs_pad),
        .tdm_rin     (tdm_rin_pad),
        .tdm_sin     (tdm_sin_pad),
        .tdm_sout    (tdm_sout_core),
        .tdm_sout_en (tdm_sout_en),
        .tdm_rout    (tdm_rout_core),
        .tdm_rout_en (tdm_rout_en),
        .slot_map    (slot_map),
        .law         (law),
        .clk         (clk_pad),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .frame_wake  (frame_wake),
        .frame_start (frame_start),
        .rd_channel  (rd_channel),
        .rd_rin      (rd_rin),
        .rd_sin      (rd_sin),
        .wr_channel  (wr_channel),
        .sout_we     (sout_we),
        .sout_code   (sout_code),
        .rout_we     (rout_we),
        .rout_code   (rout_code),
        .frame_done  (frame_done)
    );

    // sequencer
    wire         turn_start;
    wire [4:0]   turn_channel;
    wire         turn_fresh;
    wire [7:0]   turn_rin;
    wire [7:0]   turn_sin;
    wire         turn_law;
    wire [8:0]   frame_count;
    wire [15:0]  turn_mu;
    wire [15:0]  turn_delta;
    wire [15:0]  turn_floor;
    wire         adapt_valid;
    wire         adapt;
    wire [31:0]  p_active;
    wire         dt_read;
    wire [4:0]   dt_channel;
    wire [63:0]  dt_gain;
    wire [15:0]  frame_sx_floor;
    wire [3:0]   frame_gain_floor;
    wire         frame_alc_enable;
    wire [15:0]  frame_alc_target;
    wire [15:0]  frame_alc_noise;
    wire         out_valid;
    wire [4:0]   out_channel;
    wire [15:0]  out_sample;

    ec_dt_seq #(
        .LANES (LANES)
    ) u_dt_seq (
        .clk              (core_clk),
        .rst_n            (datapath_rst_n),
        .test_mode        (test_mode_pad),
        .frame_start      (frame_start),
        .ch_enable        (ch_enable),
        .law              (law),
        .mu               (mu),
        .delta            (delta),
        .power_floor      (power_floor),
        .dt_threshold     (dt_threshold),
        .holdoff          (holdoff),
        .recovery         (recovery),
        .sx_floor         (sx_floor),
        .gain_floor       (gain_floor),
        .alc_enable       (alc_enable),
        .alc_target       (alc_target),
        .alc_noise        (alc_noise),
        .rd_channel       (rd_channel),
        .rd_rin           (rd_rin),
        .rd_sin           (rd_sin),
        .turn_start       (turn_start),
        .turn_channel     (turn_channel),
        .turn_fresh       (turn_fresh),
        .turn_rin         (turn_rin),
        .turn_sin         (turn_sin),
        .turn_law         (turn_law),
        .frame_count      (frame_count),
        .turn_mu          (turn_mu),
        .turn_delta       (turn_delta),
        .turn_floor       (turn_floor),
        .adapt_valid      (adapt_valid),
        .adapt            (adapt),
        .p_active         (p_active),
        .can_idle         (can_idle),
        .dt_read          (dt_read),
        .dt_channel       (dt_channel),
        .dt_gain          (dt_gain),
        .frame_sx_floor   (frame_sx_floor),
        .frame_gain_floor (frame_gain_floor),
        .frame_alc_enable (frame_alc_enable),
        .frame_alc_target (frame_alc_target),
        .frame_alc_noise  (frame_alc_noise),
        .out_valid        (out_valid),
        .out_channel      (out_channel),
        .out_sample       (out_sample),
        .sup_idle         (sup_idle),
        .wr_channel       (wr_channel),
        .sout_we          (sout_we),
        .sout_code        (sout_code),
        .rout_we          (rout_we),
        .rout_code        (rout_code),
        .frame_done       (frame_done),
        .bist_request     (bist_request),
        .bist_go          (bist_go),
        .bist_pending     (bist_pending),
        .bist_busy        (bist_busy),
        .bist_done        (bist_done),
        .frame_overrun    (frame_overrun),
        .frame_cycles     (frame_cycles),
        .busy             (sequencer_busy)
    );

    // bist buses
    wire         bist_s_en;
    wire         bist_s_men;
    wire         bist_s_wen;
    wire         bist_s_ren;
    wire [9:0]   bist_s_addr;
    wire         bist_s_data;
    wire         bist_s_check;
    wire         bist_s_expect;
    wire         bist_n_en;
    wire         bist_n_men;
    wire         bist_n_wen;
    wire         bist_n_ren;
    wire [9:0]   bist_n_addr;
    wire         bist_n_data;
    wire         bist_n_check;
    wire         bist_n_expect;
    wire [5:0]   can_s_mismatch;
    wire [3:0]   can_n_mismatch;
    wire [1:0]   sup_n_mismatch;

    // canceller
    wire         res_valid;
    wire [4:0]   res_channel;
    wire [15:0]  res_e;
    wire [15:0]  res_x;
    wire         res_adapt;
    wire         res_fresh;

    ec_canceller #(
        .LANES (LANES)
    ) u_canceller (
        .clk             (core_clk),
        .rst_n           (datapath_rst_n),
        .test_mode       (test_mode_pad),
        .turn_start      (turn_start),
        .turn_channel    (turn_channel),
        .turn_fresh      (turn_fresh),
        .turn_rin        (turn_rin),
        .turn_sin        (turn_sin),
        .turn_law        (turn_law),
        .frame_count     (frame_count),
        .turn_mu         (turn_mu),
        .turn_delta      (turn_delta),
        .turn_floor      (turn_floor),
        .adapt_valid     (adapt_valid),
        .adapt           (adapt),
        .res_valid       (res_valid),
        .res_channel     (res_channel),
        .res_e           (res_e),
        .res_x           (res_x),
        .res_adapt       (res_adapt),
        .res_fresh       (res_fresh),
        .p_active        (p_active),
        .idle            (can_idle),
        .bist_s_en       (bist_s_en),
        .bist_s_men      (bist_s_men),
        .bist_s_wen      (bist_s_wen),
        .bist_s_ren      (bist_s_ren),
        .bist_s_addr     (bist_s_addr),
        .bist_s_data     (bist_s_data),
        .bist_s_check    (bist_s_check),
        .bist_s_expect   (bist_s_expect),
        .bist_s_mismatch (can_s_mismatch),
        .bist_n_en       (bist_n_en),
        .bist_n_men      (bist_n_men),
        .bist_n_wen      (bist_n_wen),
        .bist_n_ren      (bist_n_ren),
        .bist_n_addr     (bist_n_addr),
        .bist_n_data     (bist_n_data),
        .bist_n_check    (bist_n_check),
        .bist_n_expect   (bist_n_expect),
        .bist_n_mismatch (can_n_mismatch)
    );

    // suppressor
    ec_suppressor u_suppressor (
        .clk             (core_clk),
        .rst_n           (datapath_rst_n),
        .test_mode       (test_mode_pad),
        .res_valid       (res_valid),
        .res_channel     (res_channel),
        .res_e           (res_e),
        .res_x           (res_x),
        .res_adapt       (res_adapt),
        .res_fresh       (res_fresh),
        .frame_count     (frame_count),
        .dt_read         (dt_read),
        .dt_channel      (dt_channel),
        .dt_gain         (dt_gain),
        .sx_floor        (frame_sx_floor),
        .gain_floor      (frame_gain_floor),
        .alc_enable      (frame_alc_enable),
        .alc_target      (frame_alc_target),
        .alc_noise       (frame_alc_noise),
        .out_valid       (out_valid),
        .out_channel     (out_channel),
        .out_sample      (out_sample),
        .sup_idle        (sup_idle),
        .bist_n_en       (bist_n_en),
        .bist_n_men      (bist_n_men),
        .bist_n_wen      (bist_n_wen),
        .bist_n_ren      (bist_n_ren),
        .bist_n_addr     (bist_n_addr),
        .bist_n_data     (bist_n_data),
        .bist_n_check    (bist_n_check),
        .bist_n_expect   (bist_n_expect),
        .bist_n_mismatch (sup_n_mismatch)
    );

    // bist engine
    ec_bist u_bist (
        .clk            (core_clk),
        .rst_n          (datapath_rst_n),
        .test_mode      (test_mode_pad),
        .bist_go        (bist_go),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail_core),
        .bist_map       (bist_map),
        .bist_s_en      (bist_s_en),
        .bist_s_men     (bist_s_men),
        .bist_s_wen     (bist_s_wen),
        .bist_s_ren     (bist_s_ren),
        .bist_s_addr    (bist_s_addr),
        .bist_s_data    (bist_s_data),
        .bist_s_check   (bist_s_check),
        .bist_s_expect  (bist_s_expect),
        .bist_n_en      (bist_n_en),
        .bist_n_men     (bist_n_men),
        .bist_n_wen     (bist_n_wen),
        .bist_n_ren     (bist_n_ren),
        .bist_n_addr    (bist_n_addr),
        .bist_n_data    (bist_n_data),
        .bist_n_check   (bist_n_check),
        .bist_n_expect  (bist_n_expect),
        .can_s_mismatch (can_s_mismatch),
        .can_n_mismatch (can_n_mismatch),
        .sup_n_mismatch (sup_n_mismatch)
    );

endmodule
