set period 941
source [file join [file dirname [info script]] ire_part.common.sdc]

# Functional operation holds both test controls low. With scan_en at 0 every scan
# multiplexer takes its data input and every clock gate follows its enable, so the
# chains are timed in mode shift alone. The partition leaves test_mode unread.
set_case_analysis 0 [get_ports {scan_en test_mode}]
