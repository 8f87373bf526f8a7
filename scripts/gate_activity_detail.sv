`define GATE_DUT musselshell_tb.dut
`define GATE_CAN musselshell_tb.dut.u_canceller
`define GATE_SUP musselshell_tb.dut.u_suppressor
`define GATE_SEQ musselshell_tb.dut.u_dt_seq

module gate_activity_detail;

    // narrower enables for register groups of the current RTL, each with the flip-flops it would clock
    localparam integer COUNT = 27;

    wire [COUNT-1:0] enable;
    string           name [0:COUNT-1];
    integer          flops [0:COUNT-1];

    // lane update path, loaded only for words that are written back
    assign enable[0] = (`GATE_CAN.word_valid[4] & (`GATE_CAN.word_adapt[4] | `GATE_CAN.word_fresh[4])) |
                       (`GATE_CAN.word_valid[5] & (`GATE_CAN.word_adapt[5] | `GATE_CAN.word_fresh[5]));
    assign enable[1] = `GATE_CAN.word_valid[3] & `GATE_CAN.word_first[3];
    assign enable[2] = `GATE_CAN.word_valid[5];

    // aligner word store, one half per load parity
    assign enable[3] = `GATE_CAN.align_load & ~`GATE_CAN.align_parity;
    assign enable[4] = `GATE_CAN.align_load & `GATE_CAN.align_parity;

    // coefficient capture, one gate per macro
    assign enable[5] = `GATE_CAN.g_side[0].macro_loaded[0] | `GATE_CAN.bist_read[0];
    assign enable[6] = `GATE_CAN.g_side[0].macro_loaded[1] | `GATE_CAN.bist_read[0];
    assign enable[7] = `GATE_CAN.g_side[0].macro_loaded[2] | `GATE_CAN.bist_read[0];
    assign enable[8] = `GATE_CAN.g_side[0].macro_loaded[3] | `GATE_CAN.bist_read[0];
    assign enable[9] = `GATE_CAN.g_side[1].macro_loaded[0] | `GATE_CAN.bist_read[1];
    assign enable[10] = `GATE_CAN.g_side[1].macro_loaded[1] | `GATE_CAN.bist_read[1];
    assign enable[11] = `GATE_CAN.g_side[1].macro_loaded[2] | `GATE_CAN.bist_read[1];
    assign enable[12] = `GATE_CAN.g_side[1].macro_loaded[3] | `GATE_CAN.bist_read[1];

    // suppressor engine: synthesis weights, band words, read landing, band and level results
    wire [3:0] step_low = `GATE_SUP.step[3:0];
    wire [2:0] engine_state = `GATE_SUP.state;

    assign enable[13] = `GATE_SUP.syn_load | ((engine_state == 3'd3) & (step_low == 4'd13));
    assign enable[14] = `GATE_SUP.ana_tag_d2[0];
    assign enable[15] = `GATE_SUP.syn_tag_d2 != 3'd0;
    assign enable[16] = ((engine_state == 3'd2) & (`GATE_SUP.acc_a_done | `GATE_SUP.acc_b_done)) |
                        ((engine_state == 3'd4) & `GATE_SUP.acc_a_done) |
                        ((engine_state == 3'd3) & ((step_low >= 4'd3 & step_low <= 4'd6) | step_low == 4'd9 |
                                                   step_low == 4'd10)) |
                        ((engine_state == 3'd6) & (step_low == 4'd4 | step_low == 4'd7));

    // sequencer: double-talk decision pipeline, per-turn copies, channel masks
    assign enable[17] = `GATE_SEQ.launch | (|`GATE_SEQ.phase) | `GATE_SEQ.adapt_valid;
    assign enable[18] = `GATE_SEQ.take | `GATE_SEQ.launch | `GATE_SEQ.out_valid | `GATE_SEQ.sweep_last;
    assign enable[19] = (`GATE_SEQ.state == 2'd1) | `GATE_SEQ.out_valid | `GATE_SEQ.sout_we | `GATE_SEQ.rout_we |
                        `GATE_SEQ.frame_done;

    // second half of the band words, and the history write data and address
    assign enable[20] = `GATE_SUP.ana_tag_d2[1];
    assign enable[21] = `GATE_CAN.code_next | `GATE_CAN.silence_next;
    assign enable[22] = `GATE_CAN.hist_access;

    // word pipeline, open only when one of its stages would change
    wire [8:0] group_next = `GATE_CAN.group_next;
    wire       decided = `GATE_CAN.decision_valid & (`GATE_CAN.decision_parity == `GATE_CAN.word_parity[3]);

    assign enable[23] = ({`GATE_CAN.word_valid[5:0], `GATE_CAN.word_next} != `GATE_CAN.word_valid) |
                        ({`GATE_CAN.word_first[4:0], group_next == 9'd0} != `GATE_CAN.word_first) |
                        ({`GATE_CAN.word_last[5:0], group_next == `GATE_CAN.PASS - 1} != `GATE_CAN.word_last) |
                        ({`GATE_CAN.word_fresh[5:0], `GATE_CAN.turn_fresh} != `GATE_CAN.word_fresh) |
                        ({`GATE_CAN.word_side[2:0], `GATE_CAN.turn_channel[4]} != `GATE_CAN.word_side) |
                        ({`GATE_CAN.word_parity[2:0], `GATE_CAN.turn_parity} != `GATE_CAN.word_parity) |
                        ({`GATE_CAN.word_adapt[5:4], `GATE_CAN.decision_adapt} != `GATE_CAN.word_adapt) |
                        ({`GATE_CAN.word_decided[5:4], decided} != `GATE_CAN.word_decided);

    // operands seen by the lanes, not enables
    assign enable[24] = `GATE_CAN.word_valid[3] & (`GATE_CAN.coef_bus == '0);
    assign enable[25] = `GATE_CAN.word_valid[4] & (`GATE_CAN.lane_step == 16'd0);
    assign enable[26] = `GATE_CAN.word_valid[3];

    initial begin
        name[0] = "lane_update";
        flops[0] = 100;
        name[1] = "lane_step";
        flops[1] = 16;
        name[2] = "lane_accumulator";
        flops[2] = 84;
        name[3] = "aligner_slots_even";
        flops[3] = 64;
        name[4] = "aligner_slots_odd";
        flops[4] = 64;
        name[5] = "capture_b0_lo";
        flops[5] = 32;
        name[6] = "capture_b0_hi";
        flops[6] = 32;
        name[7] = "capture_b1_lo";
        flops[7] = 32;
        name[8] = "capture_b1_hi";
        flops[8] = 32;
        name[9] = "capture_b2_lo";
        flops[9] = 32;
        name[10] = "capture_b2_hi";
        flops[10] = 32;
        name[11] = "capture_b3_lo";
        flops[11] = 32;
        name[12] = "capture_b3_hi";
        flops[12] = 32;
        name[13] = "engine_weighted";
        flops[13] = 256;
        name[14] = "engine_band_word_e";
        flops[14] = 64;
        name[15] = "engine_landing";
        flops[15] = 48;
        name[16] = "engine_results";
        flops[16] = 155;
        name[17] = "sequencer_decision";
        flops[17] = 60;
        name[18] = "sequencer_turn_copies";
        flops[18] = 108;
        name[19] = "sequencer_writes";
        flops[19] = 24;
        name[20] = "engine_band_word_x";
        flops[20] = 64;
        name[21] = "history_write_data";
        flops[21] = 16;
        name[22] = "history_address";
        flops[22] = 10;
        name[23] = "word_pipeline_change";
        flops[23] = 41;
        name[24] = "observed_zero_coefficient_words";
        flops[24] = 0;
        name[25] = "observed_zero_step_words";
        flops[25] = 0;
        name[26] = "observed_lane_entry_words";
        flops[26] = 0;
    end

    // an enable is sampled in the low phase and counted when the trunk passes the next edge
    logic [COUNT-1:0] sampled = '0;
    longint unsigned  edges [0:COUNT-1];

    initial
        for (int index = 0; index < COUNT; index++)
            edges[index] = 0;

    always @(negedge `GATE_DUT.clk_pad)
        sampled <= enable;

    always @(posedge `GATE_DUT.core_clk)
        for (int index = 0; index < COUNT; index++)
            if (sampled[index] & musselshell_tb.u_gate_activity_window.counting)
                edges[index] <= edges[index] + 1;

    final
        for (int index = 0; index < COUNT; index++)
            $display("GATE_ACTIVITY_DETAIL %s %0d %0d", name[index], flops[index], edges[index]);

endmodule

bind musselshell_tb gate_activity_detail u_gate_activity_detail ();
