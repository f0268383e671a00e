# psum_valid has no output delay
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_input_delay -clock clk -max 329.35 [get_ports {bcast_data[*]}]
set_input_delay -clock clk -min 0 [get_ports {bcast_data[*]}]
