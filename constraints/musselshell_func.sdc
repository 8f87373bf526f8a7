# clocks
create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name tdm_clk -period 122.07 [get_ports tdm_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Constants do not pass the input pad cells, so the mode is set on the ports and on the pads' core-side pins.
# test_mode is low in operation: the clock muxes pass the TDM and SPI clocks and the reset synchronisers are used
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins pad_s_test_mode/p2c]
# scan_en is low in operation, so the scan flip-flops take functional data
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins pad_s_scan_en/p2c]
# The timer keeps both clock mux inputs live despite the constant select, so the test inputs are cut
set_disable_timing -from A1 -to X [get_cells {u_tdm_clock_mux.u_cell u_spi_clock_mux.u_cell}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# crossings
# The three clocks are asynchronous. Data crosses by held buffers and handshakes, so each crossing is bounded
# to one core period for setup and has no hold check.
foreach {from to} {clk tdm_clk tdm_clk clk clk spi_sclk spi_sclk clk} {
    set_max_delay 9.615 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# reset
# rst_n is asserted asynchronously and released through synchronisers. Its arrival is bounded to one core
# period, and it has no hold check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 9.615 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Port delays count from the edge at the clock pad, as the limits of pad ports do, so the tree's latency lies in
# every port path (run 12 stated them against the mean register clock arrival and failed sdc on every port).
# tdm interface
set outside [list -clock tdm_clk]
set_input_delay {*}$outside -max 54.93 [get_ports {tdm_fs tdm_rin tdm_sin}]
set_input_delay {*}$outside -min 2.0 [get_ports {tdm_fs tdm_rin tdm_sin}]
set_output_delay {*}$outside -max 110.07 [get_ports {tdm_sout tdm_rout}]
set_output_delay {*}$outside -min 0.0 [get_ports {tdm_sout tdm_rout}]

# spi interface
set outside [list -clock spi_sclk]
set_input_delay {*}$outside -max 22.5 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$outside -min 2.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$outside -max 13.0 [get_ports spi_miso]
set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]

# core ports
# irq and bist_fail must be valid 12 ns after clk, which is 2.385 ns before the next edge
set outside [list -clock clk]
set_output_delay {*}$outside -max -2.385 [get_ports {irq bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {irq bist_fail}]

# scan ports
# scan ports are timed as any core port at 104 MHz: inputs valid 45% into the period, outputs 12 ns after clk
set_input_delay {*}$outside -max 4.33 [get_ports scan_in*]
set_input_delay {*}$outside -min 2.0 [get_ports scan_in*]
set_output_delay {*}$outside -max -2.385 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
