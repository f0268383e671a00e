# layout only: mode func with scan_en free, so that the shift paths get hold repair alongside
# the functional ones
source [file join [file dirname [info script]] ire_top.func.sdc]
unset_case_analysis [get_ports scan_en]

# The scan ports and scan_en are timed against the share of mode shift inside the die, 6.47 ns,
# because the chains and the scan_en tree cross it. Mode shift holds them to that at sign-off,
# and their hold checks stay as in shift.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_clock -max 0 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$apb_clock -max 0 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[16]}]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]
set_max_delay 6470 -from [get_ports {scan_en scan_in[*]}]
set_max_delay 6470 -to [get_ports {scan_out[*]}]

# Partition inputs: the leaf registers must reach every partition input within 35 % of the
# period after the partition's mean clock arrival, which the partition's timing view does not
# check. The bound counts from the leaf register's clock pin, which the tree balances with the
# partition's mean; repair's own margin and 50 ps here cover the extraction and that skew.
set_max_delay [expr {0.35 * 941 - 50}] -ignore_clock_latency -to [get_pins {u_part*/bcast_* u_part*/rst_n}]
