# Bad input for scripts/check_core_outputs.py: irq and bist_fail get 1.0 ns less than their 12 ns budget.
create_clock -name clk -period 9.615 [get_ports clk]
set outside [list -clock clk]
set_output_delay {*}$outside -max -1.385 [get_ports {irq bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {irq bist_fail}]
