# Musselshell-EC sign-off limits, from the specification, with the outline of RTL freeze
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the estimate of 32,000 cells
cells = 64000

[limits]
# static drop per rail, one level
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid on the thick metals
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the die is filled
[decks]
density = true

# slow 1.08 V 125 C for setup, fast for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# core clock, 104 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz on the core clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# TDM bit clock, 8.192 MHz
[[timing.clock]]
name = "tdm_clk"
modes = ["func", "bist"]
period_ns = 122.07
uncertainty_ns = [0.05, 0.3]

# SPI clock, up to 20 MHz
[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# TDM: inputs valid 45% into the period, held 2 ns; outputs valid 12 ns after the edge, into 10 pF
[[timing.port]]
name = ["tdm_fs", "tdm_rin", "tdm_sin", "tdm_sout", "tdm_rout"]
modes = ["func", "bist"]
input_ns = [2.0, 54.93]
output_ns = [0.0, 110.07]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# SPI mode 0: MISO changes on the falling edge and is valid 12 ns later, 13 ns before the rising edge
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "bist"]
input_ns = [2.0, 22.5]
output_ns = [0.0, 13.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# scan at 25 MHz: inputs 45% into the period, outputs 12 ns after the edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [2.0, 18.0]
output_ns = [0.0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# interrupt, BIST result and scan outputs outside shift: valid 12 ns after the clk edge, into 10 pF
[[timing.port]]
name = ["irq", "bist_fail", "scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, -2.385]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# all 32 channels within one 8 kHz frame of 13,000 core cycles, at full load
[[goal]]
figure = "bench_frame_cycles"
max = 13000

# outline at RTL freeze: 3,050 um square, from 52% utilization of the free core
[[goal]]
figure = "die_area_um2"
max = 9302500
