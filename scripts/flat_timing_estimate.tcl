foreach lef $::env(ESTIMATE_LEFS) { read_lef $lef }
foreach lib $::env(ESTIMATE_LIBERTY) { read_liberty $lib }
read_def $::env(ESTIMATE_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
