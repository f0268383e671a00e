# Liberty of one mode at one corner, from the hand-off's database and SPEF
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "mode_views.tcl: one corner a session, not $::env(CORNERS): with several loaded the fast view takes the slow delays"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# library named after its file: level, mode and corner
set library [file rootname [file tail $::env(HANDOFF_LIB)]]
write_timing_model -corner $::env(CORNERS) -library_name $library $::env(HANDOFF_LIB)
puts "mode_views.tcl: $::env(HANDOFF_LIB) from [file tail $::env(HANDOFF_ODB)] with [file tail $::env(HANDOFF_SDC)] at corner $::env(CORNERS)"
