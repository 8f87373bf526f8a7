module musselshell (clk, tdm_clk, tdm_fs, tdm_rin, tdm_sin, tdm_sout, tdm_rout, spi_sclk, spi_cs_n, spi_mosi,
    spi_miso, irq, bist_fail, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input tdm_clk;
  input tdm_fs;
  input tdm_rin;
  input tdm_sin;
  output tdm_sout;
  output tdm_rout;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  output irq;
  output bist_fail;
  input rst_n;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire clk_pad;
  wire tdm_clk_pad;
  wire spi_sclk_pad;
  wire rst_n_pad;
  wire test_mode_pad;
  wire scan_en_pad;
  wire \scan_in_pad[0] ;
  wire \scan_in_pad[1] ;
  wire \scan_in_pad[2] ;
  wire \scan_in_pad[3] ;
  wire tdm_clk_core;
  wire spi_sclk_core;
  wire clknet_0_clk_pad;
  wire clknet_1_clk_pad;
  wire clknet_2_clk_pad;
  wire clknet_3_clk_pad;
  wire \u_canceller.gclk ;
  wire clknet_0_gclk;
  wire clknet_0_tdm_clk_core;
  wire one;
  wire zero;
  wire scan_en_buffered;
  wire core_rst_n;
  wire \u_core_reset_sync.stage1 ;
  wire \u_core_reset_sync.stage2 ;
  wire \u_tdm_port.rx_bit ;
  wire \u_tdm_port.u_frame_sync.stage1 ;
  wire \u_tdm_port.u_frame_sync.q ;
  wire \u_suppressor.flag ;
  wire \u_canceller.acc[0] ;
  wire \u_canceller.acc[1] ;
  wire \u_canceller.acc[2] ;
  wire \u_spi_regs.shift[0] ;
  wire \u_spi_regs.shift[1] ;
  wire \u_spi_regs.shift[2] ;
  wire lockup_0;
  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire net5;
  wire net6;
  wire net7;
  wire spare_sa00_low_0;

  sg13g2_IOPadIn pad_s_clk (.p2c(clk_pad), .pad(clk));
  sg13g2_IOPadIn pad_w_tdm_clk (.p2c(tdm_clk_pad), .pad(tdm_clk));
  sg13g2_IOPadIn pad_n_spi_sclk (.p2c(spi_sclk_pad), .pad(spi_sclk));
  sg13g2_IOPadIn pad_s_rst_n (.p2c(rst_n_pad), .pad(rst_n));
  sg13g2_IOPadIn pad_s_test_mode (.p2c(test_mode_pad), .pad(test_mode));
  sg13g2_IOPadIn pad_s_scan_en (.p2c(scan_en_pad), .pad(scan_en));
  sg13g2_IOPadIn pad_s_scan_in0 (.p2c(\scan_in_pad[0] ), .pad(scan_in[0]));
  sg13g2_IOPadIn pad_s_scan_in1 (.p2c(\scan_in_pad[1] ), .pad(scan_in[1]));
  sg13g2_IOPadIn pad_e_scan_in2 (.p2c(\scan_in_pad[2] ), .pad(scan_in[2]));
  sg13g2_IOPadIn pad_e_scan_in3 (.p2c(\scan_in_pad[3] ), .pad(scan_in[3]));
  sg13g2_IOPadOut16mA pad_e_scan_out0 (.c2p(net5), .pad(scan_out[0]));
  sg13g2_IOPadOut16mA pad_e_scan_out1 (.c2p(net6), .pad(scan_out[1]));
  sg13g2_IOPadOut16mA pad_e_scan_out2 (.c2p(\u_spi_regs.shift[2] ), .pad(scan_out[2]));
  sg13g2_IOPadOut16mA pad_e_scan_out3 (.c2p(net7), .pad(scan_out[3]));

  sg13g2_tiehi tie_one (.L_HI(one));
  sg13g2_tielo tie_zero (.L_LO(zero));

  sg13g2_mux2_2 \u_tdm_clock_mux.u_cell  (.A0(tdm_clk_pad), .A1(clk_pad), .S(test_mode_pad), .X(tdm_clk_core));
  sg13g2_mux2_2 \u_spi_clock_mux.u_cell  (.A0(spi_sclk_pad), .A1(clk_pad), .S(test_mode_pad), .X(spi_sclk_core));
  sg13g2_buf_8 clkbuf_0_clk_pad (.A(clk_pad), .X(clknet_0_clk_pad));
  sg13g2_buf_8 clkbuf_1_clk_pad (.A(clknet_0_clk_pad), .X(clknet_1_clk_pad));
  sg13g2_buf_8 clkbuf_2_clk_pad (.A(clknet_1_clk_pad), .X(clknet_2_clk_pad));
  sg13g2_buf_8 clkbuf_3_clk_pad (.A(clknet_2_clk_pad), .X(clknet_3_clk_pad));
  sg13g2_slgcp_1 \u_canceller.u_gate.u_cell  (.CLK(clknet_0_clk_pad), .GATE(zero), .SCE(test_mode_pad),
    .GCLK(\u_canceller.gclk ));
  sg13g2_buf_4 clkbuf_0_gclk (.A(\u_canceller.gclk ), .X(clknet_0_gclk));
  sg13g2_buf_4 clkbuf_0_tdm_clk_core (.A(tdm_clk_core), .X(clknet_0_tdm_clk_core));

  sg13g2_buf_2 fanout1 (.A(scan_en_pad), .X(scan_en_buffered));
  sg13g2_mux2_1 \u_core_reset_sync.bypass  (.A0(\u_core_reset_sync.stage2 ), .A1(rst_n_pad), .S(test_mode_pad),
    .X(core_rst_n));

  sg13g2_sdfrbpq_1 \u_core_reset_sync.stage1$_DFF_PN0_  (.CLK(clknet_1_clk_pad), .D(one), .RESET_B(rst_n_pad),
    .SCD(\scan_in_pad[0] ), .SCE(scan_en_buffered), .Q(\u_core_reset_sync.stage1 ));
  sg13g2_sdfrbpq_1 \u_core_reset_sync.stage2$_DFF_PN0_  (.CLK(clknet_1_clk_pad), .D(\u_core_reset_sync.stage1 ),
    .RESET_B(rst_n_pad), .SCD(\u_core_reset_sync.stage1 ), .SCE(scan_en_buffered), .Q(\u_core_reset_sync.stage2 ));
  sg13g2_dllrq_1 lockup_0_0 (.D(\u_core_reset_sync.stage2 ), .GATE_N(clknet_1_clk_pad), .RESET_B(one), .Q(lockup_0));
  sg13g2_sdfrbpq_1 \u_tdm_port.rx_bit$_DFF_PN0_  (.CLK(clknet_0_tdm_clk_core), .D(net1), .RESET_B(core_rst_n),
    .SCD(lockup_0), .SCE(scan_en_buffered), .Q(\u_tdm_port.rx_bit ));
  sg13g2_buf_1 hold1 (.A(\u_tdm_port.rx_bit ), .X(net5));

  sg13g2_sdfrbpq_1 \u_canceller.acc[0]$_DFF_PN0_  (.CLK(clknet_0_gclk), .D(net2), .RESET_B(core_rst_n),
    .SCD(\scan_in_pad[1] ), .SCE(scan_en_buffered), .Q(\u_canceller.acc[0] ));
  sg13g2_inv_1 \u_canceller._12_  (.A(\u_canceller.acc[0] ), .Y(net2));
  sg13g2_sdfrbpq_1 \u_canceller.acc[1]$_DFF_PN0_  (.CLK(clknet_0_gclk), .D(\u_canceller.acc[0] ),
    .RESET_B(core_rst_n), .SCD(net2), .SCE(scan_en_buffered), .Q(\u_canceller.acc[1] ));
  sg13g2_sdfrbpq_1 \u_canceller.acc[2]$_DFF_PN0_  (.CLK(clknet_0_gclk), .D(net3), .RESET_B(core_rst_n),
    .SCD(\u_canceller.acc[1] ), .SCE(scan_en_buffered), .Q(\u_canceller.acc[2] ));
  sg13g2_xor2_1 \u_canceller._13_  (.A(\u_canceller.acc[1] ), .B(\u_canceller.acc[2] ), .X(net3));
  sg13g2_dlygate4sd3_1 hold2 (.A(\u_canceller.acc[2] ), .X(net6));

  sg13g2_sdfrbpq_1 \u_spi_regs.shift[0]$_DFF_PN0_  (.CLK(spi_sclk_core), .D(net1), .RESET_B(core_rst_n),
    .SCD(\scan_in_pad[2] ), .SCE(scan_en_pad), .Q(\u_spi_regs.shift[0] ));
  sg13g2_sdfrbpq_1 \u_spi_regs.shift[1]$_DFF_PN0_  (.CLK(spi_sclk_core), .D(\u_spi_regs.shift[0] ),
    .RESET_B(core_rst_n), .SCD(\u_spi_regs.shift[0] ), .SCE(scan_en_pad), .Q(\u_spi_regs.shift[1] ));
  sg13g2_sdfrbpq_1 \u_spi_regs.shift[2]$_DFF_PN0_  (.CLK(spi_sclk_core), .D(\u_spi_regs.shift[1] ),
    .RESET_B(core_rst_n), .SCD(\u_spi_regs.shift[1] ), .SCE(scan_en_pad), .Q(\u_spi_regs.shift[2] ));

  sg13g2_sdfrbpq_1 \u_tdm_port.u_frame_sync.stage1$_DFF_PN0_  (.CLK(clk_pad), .D(\u_tdm_port.rx_bit ),
    .RESET_B(core_rst_n), .SCD(\scan_in_pad[3] ), .SCE(scan_en_buffered), .Q(\u_tdm_port.u_frame_sync.stage1 ));
  sg13g2_sdfrbpq_1 \u_tdm_port.u_frame_sync.q$_DFF_PN0_  (.CLK(clknet_3_clk_pad),
    .D(\u_tdm_port.u_frame_sync.stage1 ), .RESET_B(core_rst_n), .SCD(net4), .SCE(scan_en_buffered),
    .Q(\u_tdm_port.u_frame_sync.q ));
  sg13g2_buf_1 rebuffer1 (.A(\u_tdm_port.u_frame_sync.stage1 ), .X(net4));
  sg13g2_sdfrbpq_1 \u_suppressor.flag$_DFF_PN0_  (.CLK(clknet_1_clk_pad), .D(net1), .RESET_B(core_rst_n),
    .SCD(\u_tdm_port.u_frame_sync.q ), .SCE(scan_en_buffered), .Q(\u_suppressor.flag ));
  sg13g2_nand2_1 _21_ (.A(\u_suppressor.flag ), .B(\u_tdm_port.u_frame_sync.q ), .Y(net1));
  sg13g2_buf_2 output7 (.A(\u_suppressor.flag ), .X(net7));

  sg13g2_tielo spare_sa00_tie_0 (.L_LO(spare_sa00_low_0));
  sg13g2_dfrbp_1 spare_sa00_flop_0 (.CLK(clknet_1_clk_pad), .D(spare_sa00_low_0), .RESET_B(spare_sa00_low_0), .Q(),
    .Q_N());
  sg13g2_nand2_1 spare_sa00_nand2_0 (.A(spare_sa00_low_0), .B(spare_sa00_low_0), .Y());
endmodule
