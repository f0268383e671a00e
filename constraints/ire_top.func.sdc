# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls are held low in functional operation, and scan paths are timed in mode shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# input pixels and residual
set pixel_inputs [get_ports {s_axis_in_tdata[*] s_axis_in_tvalid s_axis_in_tlast s_axis_res_tdata[*] s_axis_res_tvalid s_axis_res_tlast}]
set_input_delay {*}$core_clock -max 470 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set pixel_outputs [get_ports {s_axis_in_tready s_axis_res_tready}]
set_output_delay {*}$core_clock -max 450 $pixel_outputs
set_output_delay {*}$core_clock -min 0 $pixel_outputs

# weights
set weight_inputs [get_ports {s_axis_wgt_tdata[*] s_axis_wgt_tvalid s_axis_wgt_tlast}]
set_input_delay {*}$core_clock -max 520 $weight_inputs
set_input_delay {*}$core_clock -min 0 $weight_inputs
set_output_delay {*}$core_clock -max 450 [get_ports s_axis_wgt_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_wgt_tready]

# output pixels and interrupt
set_input_delay {*}$core_clock -max 470 [get_ports m_axis_out_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_out_tready]
set result_outputs [get_ports {m_axis_out_tdata[*] m_axis_out_tvalid m_axis_out_tlast irq}]
set_output_delay {*}$core_clock -max 450 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# apb
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 2200 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 2200 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# In functional operation scan_en is 0, so every scan multiplexer takes its data input, every
# clock gate follows its enable and the chains' inputs carry nothing; the equivalence checks of both levels hold scan_in free with
# scan_en at 0 and find it unread. The chains are timed in mode shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The resets assert asynchronously and are synchronized where they are received, so each path
# is bounded by one period of the receiving clock instead of a recovery check, with no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
set_false_path -hold -from [get_ports {rst_n presetn}]

# rst_n reaches pclk only at the first stage of the core state synchronizer. The core drops the
# start acknowledge at a clk edge after rst_n falls, and the acknowledge synchronizer has one
# stage more, so STATUS.CORE_RESET rises no later than the acknowledge falls while rst_n arrives
# within a pclk period, less setup and hold, of the acknowledge. One clk period bounds it.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]

# Every path between clk and pclk ends in a synchronizer or in a configuration word that the
# start handshake holds steady, so it is bounded by the shorter period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
