# One port's worst paths at one corner (CORNERS holds exactly one) on a routed stage of the top,
# with the flow's extraction and the sign-off constraints of one mode: the clock path to the
# register that the port's budget counts from, the data path and the capture, in full.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "port_trace.tcl: one corner a session, not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TRACE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/$stage.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/ire_top.$::env(TRACE_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$stage.spef

set port [get_ports $::env(TRACE_PORT)]
if {[llength $port] != 1} { error "port_trace.tcl: no single port $::env(TRACE_PORT)" }
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -from $port]
  if {[llength $paths] == 0} { error "port_trace.tcl: no $check path from $::env(TRACE_PORT)" }
  puts [format "port_trace %s %s %s %s: %s slack %.1f ps to %s" $stage $::env(TRACE_MODE) $::env(CORNERS) \
    $::env(TRACE_PORT) $check [expr {[[lindex $paths 0] slack] * 1e12}] [get_full_name [[lindex $paths 0] pin]]]
  report_checks -path_delay $side -from $port -format full_clock_expanded -fields {cap slew} -digits 1
}
puts [format "port_trace %s %s %s: design setup worst slack %.1f ps, hold worst slack %.1f ps" $stage $::env(TRACE_MODE) \
  $::env(CORNERS) [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
