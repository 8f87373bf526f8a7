include = "signoff/musselshell.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/musselshell_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/musselshell_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/musselshell_bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/musselshell_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that passes from one clock tree to the next holds its bit for half a period in a lockup latch"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# scan inputs outside shift: static, timed as any core input
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [2.0, 4.33]
driver = "sg13g2_buf_4"
load_ff = 10000

# functional ports in shift, timed against clk at 40 ns
[[timing.port]]
name = ["tdm_fs", "tdm_rin", "tdm_sin", "spi_cs_n", "spi_mosi", "tdm_sout", "tdm_rout", "irq", "bist_fail"]
modes = ["shift"]
input_ns = [2.0, 18.0]
output_ns = [0.0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# clock, reset and test controls
[[timing.port]]
name = ["clk", "rst_n", "test_mode", "scan_en", "tdm_clk", "spi_sclk"]
driver = "sg13g2_buf_4"

# capture: test_mode 1 and scan_en 0, with clk at the shift period clocking every domain
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["scan_in*", "scan_out*", "tdm_fs", "tdm_rin", "tdm_sin", "spi_cs_n", "spi_mosi", "tdm_sout", "tdm_rout", "irq", "bist_fail"]
modes = ["capture"]
input_ns = [2.0, 18.0]
output_ns = [0.0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["spi_miso"]
modes = ["capture"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# reset synchronisers
[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_datapath_reset_sync.stage1", "u_datapath_reset_sync.stage2", "u_tdm_port.u_tdm_reset.stage1", "u_tdm_port.u_tdm_reset.stage2"]
reason = "rst_n is asserted asynchronously and released through a two-stage reset synchroniser in the core and TDM domains (Musselshell-EC clocking, Resets)."

[[crossing]]
scheme = "reset"
from = ["u_spi_regs.u_control.value[0]"]
to = ["u_tdm_port.u_tdm_reset.stage1", "u_tdm_port.u_tdm_reset.stage2"]
reason = "CONTROL bit 0 asserts the TDM port reset asynchronously and is released through the reset synchroniser on tdm_clk (Musselshell-EC clocking, Clock-domain crossings)."

# reset in scan capture
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "In test mode the reset synchronisers pass rst_n straight to the flip-flops, so the tester controls the reset as a pattern input that changes only between capture pulses (Musselshell-EC test note, Scan operation)."

# spi reset release
[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_spi_regs.bit_count", "u_spi_regs.shift", "u_spi_regs.spi_miso", "u_spi_regs.request"]
reason = "The core reset is released within two core cycles of rst_n rising, while spi_sclk is still low, because the first SPI transfer may start only 100 ns after rst_n rises (Musselshell-EC interface, Resets). The SPI side has no reset synchroniser because its clock stops between transfers (Musselshell-EC clocking, Resets)."

# handshake and frame synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["u_spi_regs.request", "u_tdm_port.rx_bank", "u_tdm_port.frame_complete"]
reason = "The SPI request toggle, the frame toggle and the frame complete flag each pass through a two-stage ec_sync in the receiving domain (Musselshell-EC clocking, Clock-domain crossings)."

# spi command and write data
[[crossing]]
scheme = "qualified"
from = ["u_spi_regs.command", "u_spi_regs.write_hold"]
gated_by = ["u_spi_regs.u_request_sync.q"]
reason = "The address and write data are held in the SPI domain until the next transfer and are used only after the synchronised request toggle has moved (Musselshell-EC clocking, Clock-domain crossings)."

# spi read data
[[crossing]]
scheme = "other"
from = ["u_spi_regs.read_data"]
to = ["u_spi_regs.shift"]
reason = "The read value is loaded a few core cycles after the eighth spi_sclk edge and held until the next read, and the SPI side takes it at the sixteenth edge, 400 ns later at 20 MHz (Musselshell-EC interface, SPI). spi_sclk stops between transfers, so a synchroniser on the SPI side could not serve."

# receive frame buffers
[[crossing]]
scheme = "qualified"
from = ["u_tdm_port.g_rx[*].g_entry[*].rin_word", "u_tdm_port.g_rx[*].g_entry[*].sin_word"]
gated_by = ["u_tdm_port.u_frame_sync.q"]
reason = "The Rin and Sin buffers are double buffered by bank, and the core reads only the bank that the synchronised frame toggle selects, which the TDM side does not write again until the next frame pulse (Musselshell-EC clocking, Clock-domain crossings)."

# transmit frame buffers
[[crossing]]
scheme = "qualified"
from = ["u_tdm_port.g_tx[*].g_entry[*].sout_word", "u_tdm_port.g_tx[*].g_entry[*].rout_word"]
gated_by = ["u_tdm_port.u_complete_sync.q"]
reason = "The TDM side sends a Sout and Rout bank only when the synchronised frame complete flag was set at bit period 1020, and a completed bank takes no more writes until the next handover (Musselshell-EC specification, Unit timing)."

# tdm configuration
[[crossing]]
scheme = "static"
from = ["u_spi_regs.g_slot_map[*].u_slot_map.value", "u_spi_regs.u_law_lo.value", "u_spi_regs.u_law_hi.value"]
to = ["u_tdm_port.*"]
reason = "SLOT_MAP and the laws may be changed only while CONTROL bit 0 holds the TDM port in reset (Musselshell-EC clocking, Clock-domain crossings). Every TDM register that they reach is then held in reset or has its write enable held low by the cleared receive state."

# output pads
[[timing.macro_pin]]
name = ["pad_w_tdm_sout/pad", "pad_w_tdm_rout/pad", "pad_n_spi_miso/pad", "pad_n_irq/pad", "pad_n_bist_fail/pad", "pad_e_scan_out0/pad", "pad_e_scan_out1/pad", "pad_e_scan_out2/pad", "pad_e_scan_out3/pad"]
reason = "the interface's 10 pF board load lies above the 16 mA pads' Liberty capacitance limit, though within the range of their delay tables"

# release 1.1: full-load power at the release's workload, period and corner
[[goal]]
figure = "power_mw"
max = 12.5

# release 1.3: a metal-only patch on release 1.2's final database
[frozen]
start = "build/base/flow/6_final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 changes the mu-law compressor by moving pins of existing gates and connecting two spare cells, so every cell, its place and the masks from Metal5 up stay as in release 1.2"
