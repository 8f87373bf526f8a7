create_clock -name clk -period 9.615 [get_ports clk]
