set period 941
source [file join [file dirname [info script]] ire_part.common.sdc]

# Functional operation holds both test controls low. With scan_en at 0 every scan
# multiplexer takes its data input and every clock gate follows its enable, so the
# chains are timed in mode shift alone. test_mode only holds each scan_out at 0,
# through the AND gate that scan stitching puts at the end of every chain.
set_case_analysis 0 [get_ports {scan_en test_mode}]
