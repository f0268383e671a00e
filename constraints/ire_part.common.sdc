# shared by every mode: the caller sets period (ps) before sourcing this file
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# electrical environment
set data_inputs [get_ports {rst_n part_id[*] bcast_valid bcast_kind[*] bcast_data[*] scan_en test_mode scan_in[*]}]
set data_outputs [get_ports {psum_valid psum_data[*] part_ready psum_ready scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 3 $data_outputs
set_max_transition 320 [current_design]

# port budgets: 35 % of the period outside the partition, counted from the mean clock arrival
set outside [expr {0.35 * $period}]
set clock_words [at_mean_arrival clk]

# broadcast and reset, from the leaf registers next to the pin field
set_input_delay {*}$clock_words -max $outside [get_ports {rst_n bcast_valid bcast_kind[*] bcast_data[*]}]
set_input_delay {*}$clock_words -min 0 [get_ports {rst_n bcast_valid bcast_kind[*] bcast_data[*]}]

# part_id is tied at the top and never switches, so its budget is met there by
# construction; it keeps the ordinary input budget here instead of an exception
set_input_delay {*}$clock_words -max $outside [get_ports {part_id[*]}]
set_input_delay {*}$clock_words -min 0 [get_ports {part_id[*]}]

# partial sums and status, to the capture registers next to the pin field
set_output_delay {*}$clock_words -max $outside [get_ports {psum_valid psum_data[*] part_ready psum_ready}]
set_output_delay {*}$clock_words -min 0 [get_ports {psum_valid psum_data[*] part_ready psum_ready}]

# test controls and chains: func holds scan_en and test_mode low by case
# analysis and shift holds test_mode high, so scan_en and the chains are timed
# in shift; the layout SDC leaves both free
set_input_delay {*}$clock_words -max $outside [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clock_words -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$clock_words -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$clock_words -min 0 [get_ports {scan_out[*]}]
