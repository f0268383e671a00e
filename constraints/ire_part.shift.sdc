set period 10000
source [file join [file dirname [info script]] ire_part.common.sdc]

# scan shift holds test_mode high, so every clock gate is open and the
# synchronizers' bypasses are on; scan_en stays free, since it switches between
# shift and capture and its own paths are timed in this mode
set_case_analysis 1 [get_ports test_mode]
