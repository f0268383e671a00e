set period 941
source [file join [file dirname [info script]] ire_part.common.sdc]

# functional operation holds both test controls low, so the scan paths and the
# clock-gate overrides are not timed at the functional period
set_case_analysis 0 [get_ports {scan_en test_mode}]
