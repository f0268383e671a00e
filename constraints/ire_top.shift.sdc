# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode selects the bypass of all four reset synchronizers (core, APB, west and east
# strips), so rst_n and presetn drive the registers' resets directly. The scan enable stays free, because it switches between shift and
# capture, and its buffer tree to the scan multiplexers and the clock gates' test enables
# is timed here.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# scan chains 0 to 15 on clk, chain 16 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_clock -max 3500 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_input_delay {*}$apb_clock -max 3500 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_clock -max 3500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$apb_clock -max 3500 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[16]}]

# scan enable, fanned out to the chains of both clocks
set_input_delay {*}$core_clock -max 3500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max 3500 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]

# functional ports keep the budgets of mode func
set core_inputs [get_ports {s_axis_in_tdata[*] s_axis_in_tvalid s_axis_in_tlast s_axis_res_tdata[*] s_axis_res_tvalid s_axis_res_tlast m_axis_out_tready}]
set_input_delay {*}$core_clock -max 470 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set weight_inputs [get_ports {s_axis_wgt_tdata[*] s_axis_wgt_tvalid s_axis_wgt_tlast}]
set_input_delay {*}$core_clock -max 520 $weight_inputs
set_input_delay {*}$core_clock -min 0 $weight_inputs
set core_outputs [get_ports {s_axis_in_tready s_axis_res_tready s_axis_wgt_tready m_axis_out_tdata[*] m_axis_out_tvalid m_axis_out_tlast irq}]
set_output_delay {*}$core_clock -max 450 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 2200 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 2200 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# The resets pass straight to the registers in test mode and stay asynchronous to both clocks,
# so their paths are bounded by one shift period, with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The tester runs both clocks without a stated phase, so paths between them are bounded
# by one shift period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
