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
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement; the RTL ties scan_out low"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# interrupt and BIST result: their budget, 12 ns clock-to-out from clk, is a negative output delay that no limit can
# state, so the SDC alone holds it
[[timing.port]]
name = ["irq", "bist_fail"]
modes = ["func", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10000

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
