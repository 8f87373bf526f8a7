# Bad input for scripts/check_core_outputs.py: the budget is right, but it is stated against the mean register
# clock arrival, not against the clk pin edge that the pads' port limits use.
source /opt/signoff/sdc.tcl
create_clock -name clk -period 9.615 [get_ports clk]
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max -2.385 [get_ports {irq bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {irq bist_fail}]
