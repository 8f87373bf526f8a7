module ec_tdm_port (
    input  wire         tdm_clk,
    input  wire         rst_n,
    input  wire         soft_reset,
    input  wire         test_mode,
    input  wire         tdm_fs,
    input  wire         tdm_rin,
    input  wire         tdm_sin,
    output wire         tdm_sout,
    output wire         tdm_sout_en,
    output wire         tdm_rout,
    output wire         tdm_rout_en,
    input  wire [255:0] slot_map,
    input  wire [31:0]  law,
    input  wire         clk,
    input  wire         core_clk,
    input  wire         core_rst_n,
    output wire         frame_wake,
    output reg          frame_start,
    input  wire [4:0]   rd_channel,
    output wire [7:0]   rd_rin,
    output wire [7:0]   rd_sin,
    input  wire [4:0]   wr_channel,
    input  wire         sout_we,
    input  wire [7:0]   sout_code,
    input  wire         rout_we,
    input  wire [7:0]   rout_code,
    input  wire         frame_done
);

    localparam [7:0] SILENCE_MU_LAW = 8'hFF;
    localparam [7:0] SILENCE_A_LAW  = 8'hD5;

    // tdm domain reset
    // In test mode the soft reset is ignored, so that scan shifting the CONTROL
    // register never resets the TDM flip-flops.
    wire tdm_reset_request_n;
    wire tdm_rst_n;

    assign tdm_reset_request_n = rst_n & (test_mode | ~soft_reset);

    ec_reset_sync u_tdm_reset (
        .clk       (tdm_clk),
        .rst_n     (tdm_reset_request_n),
        .test_mode (test_mode),
        .rst_n_out (tdm_rst_n)
    );

    // input registers
    reg fs_sample;
    reg rin_sample;
    reg sin_sample;

    always @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            fs_sample  <= 1'b0;
            rin_sample <= 1'b0;
            sin_sample <= 1'b0;
        end else begin
            fs_sample  <= tdm_fs;
            rin_sample <= tdm_rin;
            sin_sample <= tdm_sin;
        end
    end

    // bit position and receive shift
    // bit_count is the bit period of the newest bit in the shift registers.
    // The bit sampled into rin_sample is bit_count + 1, and the bit driven
    // from the coming edge is bit_count + 3.
    reg [9:0] bit_count;
    reg [6:0] rin_shift;
    reg [6:0] sin_shift;
    reg       receiving;
    reg       rx_bank;

    always @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            bit_count <= 10'd0;
            rin_shift <= 7'd0;
            sin_shift <= 7'd0;
        end else begin
            if (fs_sample)
                bit_count <= 10'd0;
            else
                bit_count <= bit_count + 10'd1;
            rin_shift <= {rin_shift[5:0], rin_sample};
            sin_shift <= {sin_shift[5:0], sin_sample};
        end
    end

    // frame toggle, also the bank being received
    // The first pulse after reset only starts reception, so the first toggle
    // hands over a frame that was received whole.
    always @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            receiving <= 1'b0;
            rx_bank   <= 1'b0;
        end else if (fs_sample) begin
            receiving <= 1'b1;
            if (receiving)
                rx_bank <= ~rx_bank;
        end
    end

    // slot lookup
    // One comparator per channel serves both directions. It looks up the next
    // slot for transmit when bit_count[2:0] is 4, and the slot being received
    // when it is 6.
    wire        tx_lookup;
    wire        tx_load;
    wire        rx_write;
    wire [6:0]  lookup_slot;
    wire [31:0] slot_hit;
    reg  [4:0]  hit_channel;
    integer     channel;

    assign tx_lookup   = (bit_count[2:0] == 3'd4);
    assign tx_load     = (bit_count[2:0] == 3'd5);
    assign rx_write    = receiving & (bit_count[2:0] == 3'd6);
    assign lookup_slot = bit_count[9:3] + {6'd0, tx_lookup};

    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_slot
            assign slot_hit[c] = slot_map[8*c+7] & (slot_map[8*c+6:8*c] == lookup_slot);
        end
    endgenerate

    // the lowest channel wins a slot that several channels map
    always @(*) begin
        hit_channel = 5'd0;
        for (channel = 31; channel >= 0; channel = channel - 1) begin
            if (slot_hit[channel])
                hit_channel = channel[4:0];
        end
    end

    // receive frame buffers, one gate per bank and group of eight channels
    wire [511:0] rin_words;
    wire [511:0] sin_words;
    wire [7:0]   rin_code;
    wire [7:0]   sin_code;

    assign rin_code = {rin_shift, rin_sample};
    assign sin_code = {sin_shift, sin_sample};

    genvar rx_group;
    genvar rx_member;
    generate
        for (rx_group = 0; rx_group < 8; rx_group = rx_group + 1) begin : g_rx
            localparam [2:0] GROUP = rx_group;
            wire [7:0] write_enable;
            wire       gclk;

            assign write_enable = {8{rx_write & (rx_bank == GROUP[2])}} & slot_hit[8*GROUP[1:0] +: 8];

            ec_clock_gate u_gate (
                .clk         (tdm_clk),
                .enable      (|write_enable),
                .test_enable (test_mode),
                .gclk        (gclk)
            );

            for (rx_member = 0; rx_member < 8; rx_member = rx_member + 1) begin : g_entry
                reg [7:0] rin_word;
                reg [7:0] sin_word;

                always @(posedge gclk) begin
                    if (write_enable[rx_member]) begin
                        rin_word <= rin_code;
                        sin_word <= sin_code;
                    end
                end

                assign rin_words[64*rx_group+8*rx_member +: 8] = rin_word;
                assign sin_words[64*rx_group+8*rx_member +: 8] = sin_word;
            end
        end
    endgenerate

    // core frame detector
    // The detector only loads the synchronised toggle for three cycles after
    // either side's reset, which covers the two synchroniser stages, so a
    // toggle that a reset cleared never raises frame_start.
    // Only the synchroniser runs on the ungated clock. The detector runs on
    // the trunk clock, and a moved toggle or an unsettled detector keeps the
    // trunk open, so no frame is lost while the trunk is off. A held soft
    // reset does not, since settle stays cleared until its release.
    wire       frame_toggle_sync;
    wire       frame_toggle_moved;
    reg        frame_toggle_seen;
    reg  [1:0] settle;
    reg        read_bank;

    ec_sync #(.RESET_VALUE(1'b0)) u_frame_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (rx_bank),
        .q     (frame_toggle_sync)
    );

    assign frame_toggle_moved = (settle == 2'd3) & (frame_toggle_sync != frame_toggle_seen);
    assign frame_wake         = ((settle != 2'd3) & ~soft_reset) | (frame_toggle_sync != frame_toggle_seen);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_toggle_seen <= 1'b0;
            settle            <= 2'd0;
            frame_start       <= 1'b0;
            read_bank         <= 1'b0;
        end else begin
            frame_toggle_seen <= frame_toggle_sync;
            if (soft_reset)
                settle <= 2'd0;
            else if (settle != 2'd3)
                settle <= settle + 2'd1;
            frame_start <= frame_toggle_moved;
            if (frame_toggle_moved)
                read_bank <= ~frame_toggle_sync;
        end
    end

    // handed-over codes
    // The read bank changes only with frame_start, so a TDM reset during
    // processing leaves the frame in the core intact. An unmapped channel
    // reads the silence code of its law, because its entries are never written.
    wire [5:0] rd_entry;
    wire [7:0] rd_silence;
    wire       rd_mapped;

    assign rd_entry   = {read_bank, rd_channel};
    assign rd_mapped  = slot_map[{rd_channel, 3'd7}];
    assign rd_silence = law[rd_channel] ? SILENCE_A_LAW : SILENCE_MU_LAW;
    assign rd_rin     = rd_mapped ? rin_words[{rd_entry, 3'd0} +: 8] : rd_silence;
    assign rd_sin     = rd_mapped ? sin_words[{rd_entry, 3'd0} +: 8] : rd_silence;

    // processed frame complete
    // A level flag rather than a toggle, so that a core reset can never look
    // like a finished frame to the TDM side.
    // In an overrun the core finishes an older frame after the handover, so a
    // frame_done counts only if the sweep that began the frame (its first
    // write, Rout of channel 0) came after the read bank moved. A sweep write
    // seen with frame_start read channel 0 from the old bank and is ignored.
    wire sweep_begins;
    reg  frame_taken;
    reg  frame_complete;

    assign sweep_begins = rout_we & (wr_channel == 5'd0);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_taken    <= 1'b0;
            frame_complete <= 1'b0;
        end else begin
            if (frame_toggle_moved | frame_start)
                frame_taken <= 1'b0;
            else if (sweep_begins)
                frame_taken <= 1'b1;

            if (frame_toggle_moved)
                frame_complete <= 1'b0;
            else if (frame_done & frame_taken)
                frame_complete <= 1'b1;
        end
    end

    // transmit frame buffers, one gate per bank and group of eight channels
    // The core writes the bank that it reads, so the TDM side knows the
    // finished bank from its own receive bank. Writes are blocked once the
    // frame is complete, because the TDM side may already be reading that bank
    // and a core that takes the same frame twice after an overrun would
    // overwrite it.
    wire [511:0] sout_words;
    wire [511:0] rout_words;
    wire [5:0]   write_entry;

    assign write_entry = {read_bank, wr_channel};

    genvar tx_group;
    genvar tx_member;
    generate
        for (tx_group = 0; tx_group < 8; tx_group = tx_group + 1) begin : g_tx
            localparam [2:0] GROUP = tx_group;
            wire group_write;
            wire gclk;

            assign group_write = (sout_we | rout_we) & ~frame_complete & (write_entry[5:3] == GROUP);

            ec_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (group_write),
                .test_enable (test_mode),
                .gclk        (gclk)
            );

            for (tx_member = 0; tx_member < 8; tx_member = tx_member + 1) begin : g_entry
                localparam [2:0] MEMBER = tx_member;
                wire      selected;
                reg [7:0] sout_word;
                reg [7:0] rout_word;

                assign selected = group_write & (write_entry[2:0] == MEMBER);

                always @(posedge gclk) begin
                    if (selected & sout_we)
                        sout_word <= sout_code;
                    if (selected & rout_we)
                        rout_word <= rout_code;
                end

                assign sout_words[64*tx_group+8*tx_member +: 8] = sout_word;
                assign rout_words[64*tx_group+8*tx_member +: 8] = rout_word;
            end
        end
    endgenerate

    // transmit bank switch at the end of each received frame
    // The frame handed over at the start of this frame is sent in the next one
    // if the core finished it in time, else the mapped slots carry silence.
    // The first switch after a TDM reset sends nothing, so a frame that the
    // core finished before or during the reset is never sent.
    wire frame_end;
    wire complete_sync;
    reg  transmitting;
    reg  tx_valid;
    reg  tx_bank;

    assign frame_end = receiving & (bit_count == 10'd1020);

    ec_sync #(.RESET_VALUE(1'b0)) u_complete_sync (
        .clk   (tdm_clk),
        .rst_n (tdm_rst_n),
        .d     (frame_complete),
        .q     (complete_sync)
    );

    always @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            transmitting <= 1'b0;
            tx_valid     <= 1'b0;
            tx_bank      <= 1'b0;
        end else if (frame_end) begin
            transmitting <= 1'b1;
            tx_valid     <= transmitting & complete_sync;
            tx_bank      <= ~rx_bank;
        end
    end

    // transmit slot select
    reg [4:0] tx_channel;
    reg       tx_mapped;

    always @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            tx_channel <= 5'd0;
            tx_mapped  <= 1'b0;
        end else if (tx_lookup) begin
            tx_channel <= hit_channel;
            tx_mapped  <= |slot_hit;
        end
    end

    // transmit shift
    wire [5:0] tx_entry_select;
    wire [7:0] tx_silence;
    reg  [7:0] sout_shift;
    reg  [7:0] rout_shift;
    reg        tx_enable;

    assign tx_entry_select = {tx_bank, tx_channel};
    assign tx_silence      = law[tx_channel] ? SILENCE_A_LAW : SILENCE_MU_LAW;

    always @(posedge tdm_clk or negedge tdm_rst_n) begin
        if (!tdm_rst_n) begin
            sout_shift <= 8'd0;
            rout_shift <= 8'd0;
            tx_enable  <= 1'b0;
        end else if (tx_load) begin
            sout_shift <= tx_valid ? sout_words[{tx_entry_select, 3'd0} +: 8] : tx_silence;
            rout_shift <= tx_valid ? rout_words[{tx_entry_select, 3'd0} +: 8] : tx_silence;
            tx_enable  <= transmitting & tx_mapped;
        end else begin
            sout_shift <= {sout_shift[6:0], 1'b0};
            rout_shift <= {rout_shift[6:0], 1'b0};
        end
    end

    assign tdm_sout    = sout_shift[7];
    assign tdm_rout    = rout_shift[7];
    assign tdm_sout_en = tx_enable;
    assign tdm_rout_en = tx_enable;

endmodule
