`timescale 1ns/1ps

module xprop_tb;

    localparam real CLK_NS = 9.615;
    localparam real TDM_NS = 122.07;
    localparam real SCLK_NS = 50.0;

    // the shortest rst_n pulse that the interface allows
    localparam real RESET_NS = 500.0;

    localparam integer FRAME_BITS = 1024;
    localparam integer FRAMES = 4;
    localparam integer READ_FRAME = 3;
    localparam integer RELEASE_LIMIT_NS = 2000;

    localparam [6:0] REG_SLOT_MAP = 7'h20;
    localparam [15:0] SLOT_MAP_VALUE = 16'h0080;

    // pins
    reg        clk = 1'b0;
    reg        rst_n;
    reg        tdm_clk = 1'b0;
    reg        tdm_fs = 1'b0;
    reg        tdm_rin = 1'b0;
    reg        tdm_sin = 1'b0;
    reg        spi_sclk = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    wire       tdm_sout;
    wire       tdm_rout;
    wire       spi_miso;
    wire       irq;
    wire       bist_fail;
    wire [3:0] scan_out;

    musselshell u_chip (
        .tdm_clk   (tdm_clk),
        .tdm_fs    (tdm_fs),
        .tdm_rin   (tdm_rin),
        .tdm_sin   (tdm_sin),
        .tdm_sout  (tdm_sout),
        .tdm_rout  (tdm_rout),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .bist_fail (bist_fail),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    // reset synchroniser outputs and pad enables, observed only
    wire core_released = u_chip.u_core_reset_sync.rst_n_out;
    wire datapath_released = u_chip.u_datapath_reset_sync.rst_n_out;
    wire tdm_released = u_chip.u_tdm_port.u_tdm_reset.rst_n_out;
    wire tdm_sout_en = u_chip.pad_w_tdm_sout.c2p_en;
    wire tdm_rout_en = u_chip.pad_w_tdm_rout.c2p_en;
    wire spi_miso_en = u_chip.pad_n_spi_miso.c2p_en;

    reg        apply_reset = 1'b1;
    reg        in_reset = 1'b0;
    reg        checking = 1'b0;
    reg        frames_on = 1'b0;
    integer    frame_count = 0;
    integer    bit_position = 0;
    integer    edges_checked = 0;
    integer    reset_edges_checked = 0;
    integer    slots_driven = 0;
    integer    slots_processed = 0;
    integer    miso_edges_driven = 0;
    real       release_time = 0.0;
    real       edge_time = 0.0;
    reg [15:0] line_noise = 16'hACE1;

    // clocks
    initial forever #(CLK_NS / 2.0) clk = ~clk;

    initial forever #(TDM_NS / 2.0) tdm_clk = ~tdm_clk;

    // tdm line, changed on the falling edge
    always @(negedge tdm_clk) begin
        line_noise <= {line_noise[14:0], line_noise[15] ^ line_noise[13] ^ line_noise[12] ^ line_noise[10]};
        tdm_rin <= line_noise[0];
        tdm_sin <= line_noise[7];
        tdm_fs <= frames_on && bit_position == 0;
        if (frames_on) begin
            if (bit_position == 0)
                frame_count <= frame_count + 1;
            bit_position <= (bit_position + 1) % FRAME_BITS;
        end
    end

    function automatic bit is_known(input logic value);
        is_known = (value === 1'b0) || (value === 1'b1);
    endfunction

    function automatic bit is_known_or_off(input logic value);
        is_known_or_off = is_known(value) || (value === 1'bz);
    endfunction

    // failure report
    task automatic fail_signal(input string phase, input string name, input string value);
        $display("XPROP FAIL at %0.3f ns (%s): %s = %s", edge_time, phase, name, value);
    endtask

    // one core edge after release
    task automatic check_outputs(output bit failed);
        integer i;
        failed = 1'b0;
        if (!is_known(irq)) begin
            fail_signal("after reset", "irq", $sformatf("%b", irq));
            failed = 1'b1;
        end
        if (!is_known(bist_fail)) begin
            fail_signal("after reset", "bist_fail", $sformatf("%b", bist_fail));
            failed = 1'b1;
        end
        for (i = 0; i < 4; i = i + 1) begin
            if (!is_known(scan_out[i])) begin
                fail_signal("after reset", $sformatf("scan_out[%0d]", i), $sformatf("%b", scan_out[i]));
                failed = 1'b1;
            end
        end
        if (!is_known_or_off(tdm_sout)) begin
            fail_signal("after reset", "tdm_sout", $sformatf("%b", tdm_sout));
            failed = 1'b1;
        end
        if (!is_known_or_off(tdm_rout)) begin
            fail_signal("after reset", "tdm_rout", $sformatf("%b", tdm_rout));
            failed = 1'b1;
        end
        if (!is_known_or_off(spi_miso)) begin
            fail_signal("after reset", "spi_miso", $sformatf("%b", spi_miso));
            failed = 1'b1;
        end
        if (!is_known(tdm_sout_en)) begin
            fail_signal("after reset", "pad_w_tdm_sout.c2p_en", $sformatf("%b", tdm_sout_en));
            failed = 1'b1;
        end
        if (!is_known(tdm_rout_en)) begin
            fail_signal("after reset", "pad_w_tdm_rout.c2p_en", $sformatf("%b", tdm_rout_en));
            failed = 1'b1;
        end
        if (!is_known(spi_miso_en)) begin
            fail_signal("after reset", "pad_n_spi_miso.c2p_en", $sformatf("%b", spi_miso_en));
            failed = 1'b1;
        end
    endtask

    // one core edge inside the reset pulse
    task automatic check_reset_state(output bit failed);
        failed = 1'b0;
        if (irq !== 1'b0) begin
            fail_signal("in reset", "irq", $sformatf("%b", irq));
            failed = 1'b1;
        end
        if (bist_fail !== 1'b0) begin
            fail_signal("in reset", "bist_fail", $sformatf("%b", bist_fail));
            failed = 1'b1;
        end
        if (tdm_sout !== 1'bz || tdm_sout_en !== 1'b0) begin
            fail_signal("in reset", "tdm_sout and its enable", $sformatf("%b, %b", tdm_sout, tdm_sout_en));
            failed = 1'b1;
        end
        if (tdm_rout !== 1'bz || tdm_rout_en !== 1'b0) begin
            fail_signal("in reset", "tdm_rout and its enable", $sformatf("%b, %b", tdm_rout, tdm_rout_en));
            failed = 1'b1;
        end
        if (spi_miso !== 1'bz || spi_miso_en !== 1'b0) begin
            fail_signal("in reset", "spi_miso and its enable", $sformatf("%b, %b", spi_miso, spi_miso_en));
            failed = 1'b1;
        end
    endtask

    // checks at both edges of clk
    // The values are taken 1 ps after the edge, once the edge's own updates have settled, so the
    // result does not depend on the order of events inside the edge.
    always @(posedge clk or negedge clk) begin : edge_check
        bit failed;
        edge_time = $realtime;
        #0.001;
        failed = 1'b0;
        if (in_reset) begin
            check_reset_state(failed);
            reset_edges_checked = reset_edges_checked + 1;
        end else if (checking) begin
            check_outputs(failed);
            edges_checked = edges_checked + 1;
            if (spi_miso_en === 1'b1)
                miso_edges_driven = miso_edges_driven + 1;
        end
        if (failed) begin
            $display("XPROP FAIL: first failing core edge %0.3f ns, %0d edges checked after release",
                     edge_time, edges_checked);
            $fatal(1);
        end
    end

    // slot 0 transmissions, and those that carry a processed frame
    always @(posedge tdm_sout_en) begin
        slots_driven = slots_driven + 1;
        if (u_chip.u_tdm_port.tx_valid === 1'b1)
            slots_processed = slots_processed + 1;
    end

    // start of the check
    initial begin
        wait (core_released === 1'b1 && datapath_released === 1'b1 && tdm_released === 1'b1);
        release_time = $realtime;
        @(posedge clk);
        checking = 1'b1;
        $display("reset synchronisers released at %0.3f ns, checking from %0.3f ns", release_time, $realtime);
    end

    initial begin
        #(RESET_NS + RELEASE_LIMIT_NS);
        if (!checking) begin
            $display("XPROP FAIL: reset synchronisers not released by %0.3f ns (core %b, datapath %b, tdm %b)",
                     $realtime, core_released, datapath_released, tdm_released);
            $fatal(1);
        end
    end

    // spi master, mode 0
    task automatic spi_transfer(input bit read, input [6:0] address, input [15:0] data, output [15:0] result);
        integer    total;
        integer    i;
        reg [31:0] bits;

        total = read ? 32 : 24;
        bits = read ? {1'b1, address, 24'd0} : {1'b0, address, data, 8'd0};
        result = 16'd0;
        spi_cs_n = 1'b0;
        spi_mosi = bits[31];
        #(SCLK_NS / 2.0);
        for (i = 0; i < total; i = i + 1) begin
            if (read && i >= 16)
                result = {result[14:0], spi_miso};
            spi_sclk = 1'b1;
            #(SCLK_NS / 2.0);
            spi_sclk = 1'b0;
            if (i + 1 < total)
                spi_mosi = bits[30 - i];
            #(SCLK_NS / 2.0);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SCLK_NS);
    endtask

    // stimulus
    initial begin : stimulus
        reg [15:0] readback;
        string     reset_text;

        reset_text = $sformatf("rst_n low for %0.0f ns with clocks running", RESET_NS);
        if ($test$plusargs("no_reset")) begin
            apply_reset = 1'b0;
            reset_text = "rst_n never asserted";
        end
        $display("xprop: %s, clk %0.3f ns, tdm_clk %0.3f ns, spi_sclk %0.1f ns", reset_text, CLK_NS, TDM_NS, SCLK_NS);

        // rst_n starts unknown and changes after time 0, so that every process sees the change
        #1;
        if (apply_reset) begin
            rst_n = 1'b0;
            @(posedge clk);
            in_reset = 1'b1;
            #(RESET_NS - ($realtime - 1.0));
            in_reset = 1'b0;
        end
        rst_n = 1'b1;
        $display("rst_n high at %0.3f ns", $realtime);

        // channel 0 to slot 0, before the first frame pulse
        #100;
        spi_transfer(1'b0, REG_SLOT_MAP, SLOT_MAP_VALUE, readback);

        @(negedge tdm_clk);
        frames_on = 1'b1;

        // register read in mid-frame, then to the end of the last frame's slot 0
        wait (frame_count == READ_FRAME && bit_position == 200);
        spi_transfer(1'b1, REG_SLOT_MAP, 16'd0, readback);
        if (readback !== SLOT_MAP_VALUE) begin
            $display("XPROP FAIL at %0.3f ns: SLOT_MAP[0] reads %b, expected %h", $realtime, readback, SLOT_MAP_VALUE);
            $fatal(1);
        end

        wait (frame_count == FRAMES + 1 && bit_position == 64);
        $display("%0d frame pulses, %0d core edges checked in reset, %0d after release, SLOT_MAP[0] read back %h",
                 frame_count, reset_edges_checked, edges_checked, readback);
        $display("slot 0 driven in %0d frames, %0d of them from processed frames, spi_miso driven at %0d edges",
                 slots_driven, slots_processed, miso_edges_driven);

        // a run that never drove the pads checked nothing there
        if (edges_checked == 0 || slots_processed == 0 || miso_edges_driven == 0) begin
            $display("XPROP FAIL: outputs not exercised");
            $fatal(1);
        end
        $display("XPROP PASS");
        $finish;
    end

endmodule
