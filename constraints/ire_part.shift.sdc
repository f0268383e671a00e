set period 10000
source [file join [file dirname [info script]] ire_part.common.sdc]

# Scan shift holds test_mode high, as the top drives it. test_mode only opens the
# AND gate at the end of every chain, which holds scan_out at 0 outside test mode,
# so this changes no other path here. scan_en stays free, since it
# switches between shift and capture; it opens every clock gate, and its paths to
# the scan multiplexers and the gates' test enables are timed in this mode.
set_case_analysis 1 [get_ports test_mode]

# scan ports: 65 % of the period outside, because scan_en reaches the partition
# only after the top's own input delay and buffer tree, and the top's lockup
# latches, open in the clock's low phase, launch scan_in and take scan_out
set scan_outside [expr {0.65 * $period}]
set_input_delay {*}$clock_words -max $scan_outside [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clock_words -max $scan_outside [get_ports {scan_out[*]}]
