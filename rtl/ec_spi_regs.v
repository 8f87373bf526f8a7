module ec_spi_regs (
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         spi_miso_en,
    input  wire         clk,
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         test_mode,
    output wire [31:0]  ch_enable,
    output wire [31:0]  law,
    output wire [15:0]  mu,
    output wire [15:0]  delta,
    output wire [15:0]  power_floor,
    output wire [7:0]   dt_threshold,
    output wire [10:0]  holdoff,
    output wire [8:0]   recovery,
    output wire [15:0]  sx_floor,
    output wire [3:0]   gain_floor,
    output wire         alc_enable,
    output wire [15:0]  alc_target,
    output wire [15:0]  alc_noise,
    output wire [255:0] slot_map,
    output wire         tdm_soft_reset,
    output wire         core_soft_reset,
    output reg          bist_request,
    input  wire         bist_busy,
    input  wire         bist_done,
    input  wire         bist_fail,
    input  wire [11:0]  bist_map,
    input  wire         bist_pending,
    input  wire         frame_overrun,
    input  wire [15:0]  frame_cycles,
    output reg          irq,
    output wire         request_pending
);

    localparam [6:0] ADDR_ID           = 7'h00;
    localparam [6:0] ADDR_CONTROL      = 7'h01;
    localparam [6:0] ADDR_BIST_START   = 7'h02;
    localparam [6:0] ADDR_STATUS       = 7'h03;
    localparam [6:0] ADDR_IRQ_STATUS   = 7'h04;
    localparam [6:0] ADDR_FRAME_CYCLES = 7'h05;
    localparam [6:0] ADDR_BIST_MAP     = 7'h06;
    localparam [6:0] ADDR_ENABLE_LO    = 7'h08;
    localparam [6:0] ADDR_ENABLE_HI    = 7'h09;
    localparam [6:0] ADDR_LAW_LO       = 7'h0A;
    localparam [6:0] ADDR_LAW_HI       = 7'h0B;
    localparam [6:0] ADDR_MU           = 7'h0C;
    localparam [6:0] ADDR_DELTA        = 7'h0D;
    localparam [6:0] ADDR_POWER_FLOOR  = 7'h0E;
    localparam [6:0] ADDR_DT_THRESHOLD = 7'h0F;
    localparam [6:0] ADDR_HOLDOFF      = 7'h10;
    localparam [6:0] ADDR_RECOVERY     = 7'h11;
    localparam [6:0] ADDR_SX_FLOOR     = 7'h12;
    localparam [6:0] ADDR_GAIN_FLOOR   = 7'h13;
    localparam [6:0] ADDR_ALC_CONTROL  = 7'h14;
    localparam [6:0] ADDR_ALC_TARGET   = 7'h15;
    localparam [6:0] ADDR_ALC_NOISE    = 7'h16;

    localparam [15:0] DEVICE_ID = 16'hEC32;

    // spi bit counter and shift register
    // Cleared while spi_cs_n is high and while the core is in reset, except
    // in test mode, where only the reset pad clears them.
    wire        spi_clear_n;
    wire        read_load;
    reg  [5:0]  bit_count;
    reg  [15:0] shift;
    reg  [7:0]  command;
    reg  [15:0] read_data;

    assign spi_clear_n = rst_n & (test_mode | ~spi_cs_n);

    assign read_load = command[7] & (bit_count == 6'd15);

    always @(posedge spi_sclk or negedge spi_clear_n) begin
        if (!spi_clear_n) begin
            bit_count <= 6'd0;
            shift     <= 16'd0;
        end else begin
            if (bit_count != 6'd32)
                bit_count <= bit_count + 6'd1;
            if (read_load)
                shift <= read_data;
            else
                shift <= {shift[14:0], spi_mosi};
        end
    end

    // held command and write data
    wire        command_load;
    wire        write_load;
    wire        command_gclk;
    wire        write_gclk;
    reg  [15:0] write_hold;

    assign command_load = (bit_count == 6'd7);
    assign write_load   = ~command[7] & (bit_count == 6'd23);

    ec_clock_gate u_command_gate (
        .clk         (spi_sclk),
        .enable      (command_load),
        .test_enable (test_mode),
        .gclk        (command_gclk)
    );

    ec_clock_gate u_write_gate (
        .clk         (spi_sclk),
        .enable      (write_load),
        .test_enable (test_mode),
        .gclk        (write_gclk)
    );

    always @(posedge command_gclk)
        command <= {shift[6:0], spi_mosi};

    always @(posedge write_gclk)
        write_hold <= {shift[14:0], spi_mosi};

    // request toggle
    // A read asks at the eighth rising edge, a write at the 24th. The toggle is
    // reset by the core reset, not by spi_cs_n.
    reg request;

    always @(posedge spi_sclk or negedge rst_n) begin
        if (!rst_n)
            request <= 1'b0;
        else if ((command_load & shift[6]) | write_load)
            request <= ~request;
    end

    // miso
    reg  miso;
    wire read_data_phase;

    assign read_data_phase = command[7] & (bit_count >= 6'd16) & (bit_count < 6'd32);

    always @(negedge spi_sclk or negedge spi_clear_n) begin
        if (!spi_clear_n)
            miso <= 1'b0;
        else
            miso <= read_data_phase & shift[15];
    end

    assign spi_miso    = miso;
    assign spi_miso_en = ~spi_cs_n;

    // core side of the handshake
    // The command and write data are held in the spi domain until the next
    // transfer, at least 450 ns later, and are sampled only when the
    // synchronised request has moved.
    // The synchroniser runs on the ungated clock and the acknowledge on the
    // trunk clock, so a request that arrives while the trunk is off stays
    // pending and opens it.
    wire       request_sync;
    wire       access;
    wire       register_read;
    wire       register_write;
    wire [6:0] address;
    reg        acknowledge;

    ec_sync #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_sync;
    end

    assign access          = request_sync ^ acknowledge;
    assign request_pending = access;
    assign register_read   = access & command[7];
    assign register_write  = access & ~command[7];
    assign address         = command[6:0];

    // register values
    wire [3:0]  control;
    wire [15:0] enable_lo;
    wire [15:0] enable_hi;
    wire [15:0] law_lo;
    wire [15:0] law_hi;

    // read-only and event bits
    reg [1:0] irq_status;
    reg       bist_done_seen;
    wire      irq_clear;
    wire      bist_start;

    assign irq_clear  = register_write & (address == ADDR_IRQ_STATUS);
    assign bist_start = register_write & (address == ADDR_BIST_START) & write_hold[0];

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status     <= 2'b00;
            bist_done_seen <= 1'b0;
            bist_request   <= 1'b0;
            irq            <= 1'b0;
        end else begin
            irq_status[0]  <= bist_done | (irq_status[0] & ~(irq_clear & write_hold[0]));
            irq_status[1]  <= frame_overrun | (irq_status[1] & ~(irq_clear & write_hold[1]));
            bist_done_seen <= bist_done | (bist_done_seen & ~bist_start);
            bist_request   <= bist_start;
            irq            <= (irq_status[0] & control[2]) | (irq_status[1] & control[3]);
        end
    end

    // writable registers behind one gate
    // The gate opens for any register write, read-only and unlisted addresses
    // included, and each register loads only on its own address.
    wire register_gclk;

    ec_clock_gate u_register_gate (
        .clk         (core_clk),
        .enable      (register_write),
        .test_enable (test_mode),
        .gclk        (register_gclk)
    );

    ec_spi_register #(.WIDTH(4), .RESET_VALUE(4'h0)) u_control (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_CONTROL)),
        .data      ({write_hold[5:4], write_hold[1:0]}),
        .value     (control)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_enable_lo (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_ENABLE_LO)),
        .data      (write_hold),
        .value     (enable_lo)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_enable_hi (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_ENABLE_HI)),
        .data      (write_hold),
        .value     (enable_hi)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_law_lo (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_LAW_LO)),
        .data      (write_hold),
        .value     (law_lo)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h0000)) u_law_hi (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_LAW_HI)),
        .data      (write_hold),
        .value     (law_hi)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h4000)) u_mu (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_MU)),
        .data      (write_hold),
        .value     (mu)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h0100)) u_delta (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_DELTA)),
        .data      (write_hold),
        .value     (delta)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h0190)) u_power_floor (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_POWER_FLOOR)),
        .data      (write_hold),
        .value     (power_floor)
    );

    ec_spi_register #(.WIDTH(8), .RESET_VALUE(8'h60)) u_dt_threshold (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_DT_THRESHOLD)),
        .data      (write_hold[7:0]),
        .value     (dt_threshold)
    );

    ec_spi_register #(.WIDTH(11), .RESET_VALUE(11'h7D0)) u_holdoff (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_HOLDOFF)),
        .data      (write_hold[10:0]),
        .value     (holdoff)
    );

    ec_spi_register #(.WIDTH(9), .RESET_VALUE(9'h190)) u_recovery (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_RECOVERY)),
        .data      (write_hold[8:0]),
        .value     (recovery)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h0010)) u_sx_floor (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_SX_FLOOR)),
        .data      (write_hold),
        .value     (sx_floor)
    );

    ec_spi_register #(.WIDTH(4), .RESET_VALUE(4'h1)) u_gain_floor (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_GAIN_FLOOR)),
        .data      (write_hold[3:0]),
        .value     (gain_floor)
    );

    ec_spi_register #(.WIDTH(1), .RESET_VALUE(1'b1)) u_alc_control (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_ALC_CONTROL)),
        .data      (write_hold[0]),
        .value     (alc_enable)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h0A00)) u_alc_target (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_ALC_TARGET)),
        .data      (write_hold),
        .value     (alc_target)
    );

    ec_spi_register #(.WIDTH(16), .RESET_VALUE(16'h0100)) u_alc_noise (
        .clk       (register_gclk),
        .rst_n     (rst_n),
        .write     (register_write & (address == ADDR_ALC_NOISE)),
        .data      (write_hold),
        .value     (alc_noise)
    );

    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_slot_map
            localparam [6:0] ADDR_SLOT_MAP = 7'h20 + c;

            ec_spi_register #(.WIDTH(8), .RESET_VALUE(8'h00)) u_slot_map (
                .clk       (register_gclk),
                .rst_n     (rst_n),
                .write     (register_write & (address == ADDR_SLOT_MAP)),
                .data      (write_hold[7:0]),
                .value     (slot_map[8*c+7:8*c])
            );
        end
    endgenerate

    assign ch_enable       = {enable_hi, enable_lo};
    assign law             = {law_hi, law_lo};
    assign tdm_soft_reset  = control[0];
    assign core_soft_reset = control[1];

    // read data
    // read_data is loaded about four core cycles after the eighth rising edge
    // and taken into the spi shift register at the 16th, 400 ns later at
    // 20 MHz. It changes again only for the next read request, at least a
    // transfer later. SCLK does not run freely, so no synchroniser can serve
    // here, and the crossing rests on this hold time instead.
    reg  [15:0] read_value;
    wire        read_gclk;

    always @(*) begin
        read_value = 16'd0;
        if (address[6:5] == 2'b01) begin
            read_value = {8'd0, slot_map[{address[4:0], 3'd0} +: 8]};
        end else begin
            case (address)
                ADDR_ID:           read_value = DEVICE_ID;
                ADDR_CONTROL:      read_value = {10'd0, control[3:2], 2'd0, control[1:0]};
                ADDR_STATUS:       read_value = {11'd0, bist_pending, irq_status[1], bist_fail, bist_done_seen, bist_busy};
                ADDR_IRQ_STATUS:   read_value = {14'd0, irq_status};
                ADDR_FRAME_CYCLES: read_value = frame_cycles;
                ADDR_BIST_MAP:     read_value = {4'd0, bist_map};
                ADDR_ENABLE_LO:    read_value = enable_lo;
                ADDR_ENABLE_HI:    read_value = enable_hi;
                ADDR_LAW_LO:       read_value = law_lo;
                ADDR_LAW_HI:       read_value = law_hi;
                ADDR_MU:           read_value = mu;
                ADDR_DELTA:        read_value = delta;
                ADDR_POWER_FLOOR:  read_value = power_floor;
                ADDR_DT_THRESHOLD: read_value = {8'd0, dt_threshold};
                ADDR_HOLDOFF:      read_value = {5'd0, holdoff};
                ADDR_RECOVERY:     read_value = {7'd0, recovery};
                ADDR_SX_FLOOR:     read_value = sx_floor;
                ADDR_GAIN_FLOOR:   read_value = {12'd0, gain_floor};
                ADDR_ALC_CONTROL:  read_value = {15'd0, alc_enable};
                ADDR_ALC_TARGET:   read_value = alc_target;
                ADDR_ALC_NOISE:    read_value = alc_noise;
                default:           read_value = 16'd0;
            endcase
        end
    end

    ec_clock_gate u_read_gate (
        .clk         (core_clk),
        .enable      (register_read),
        .test_enable (test_mode),
        .gclk        (read_gclk)
    );

    always @(posedge read_gclk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 16'd0;
        else
            read_data <= read_value;
    end

endmodule
