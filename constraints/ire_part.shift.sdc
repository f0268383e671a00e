set period 10000
source [file join [file dirname [info script]] ire_part.common.sdc]

# scan shift holds both test controls high: every register shifts and every clock gate is open
set_case_analysis 1 [get_ports {scan_en test_mode}]
