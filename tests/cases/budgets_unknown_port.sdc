# part_id is not a pin of the abstract
create_clock -name clk -period 941 [get_ports clk]
set_input_delay -clock clk -max 329.35 [get_ports {bcast_data[*] part_id[*]}]
set_output_delay -clock clk -max 329.35 [get_ports psum_valid]
