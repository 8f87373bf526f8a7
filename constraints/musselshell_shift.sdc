# clocks
# In shift the core clock pad clocks every flip-flop: the test clock muxes route clk to the TDM and SPI domains.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Constants do not pass the input pad cells, so the mode is set on the ports and on the pads' core-side pins.
# test_mode selects clk at the test clock muxes, opens every clock gate and bypasses the reset synchronisers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins pad_s_test_mode/p2c]
# scan_en is high through the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_pins pad_s_scan_en/p2c]
# The timer keeps both clock mux inputs live despite the constant select, so the functional inputs are cut
set_disable_timing -from A0 -to X [get_cells {u_tdm_clock_mux.u_cell u_spi_clock_mux.u_cell}]
# the tester holds the TDM and SPI clock pads low, since clk clocks their domains in shift
set_case_analysis 0 [get_ports {tdm_clk spi_sclk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# reset
# In test mode rst_n drives the resets directly. The tester holds it inactive through the shift, so its arrival
# is bounded to one period with no hold check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 40.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Port delays count from the edge at the clock pad, as the limits of pad ports do, so the tree's latency lies in
# every port path (run 12 stated them against the mean register clock arrival and failed sdc on every port).
# scan interface
set outside [list -clock clk]
set_input_delay {*}$outside -max 18.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 2.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 28.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports
# The tester strobes every port against clk as it does the scan ports. spi_miso is launched on the falling
# edge, so it is valid 12 ns after mid-period.
set_input_delay {*}$outside -max 18.0 [get_ports {tdm_fs tdm_rin tdm_sin spi_cs_n spi_mosi}]
set_input_delay {*}$outside -min 2.0 [get_ports {tdm_fs tdm_rin tdm_sin spi_cs_n spi_mosi}]
set_output_delay {*}$outside -max 28.0 [get_ports {tdm_sout tdm_rout irq bist_fail}]
set_output_delay {*}$outside -max 8.0 [get_ports spi_miso]
set_output_delay {*}$outside -min 0.0 [get_ports {tdm_sout tdm_rout spi_miso irq bist_fail}]
