# timing view of one corner (CORNERS holds exactly one), and the abstract if VIEW_LEF is set
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views.tcl: one corner a session, not $::env(CORNERS): with several loaded the fast view takes the slow delays"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stem $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics and clocks of the stage the views come from
regexp {^(\d+)} $stem -> stage
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif {$stage >= 5} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $view_corner -library_name ire_part_$view_corner $::env(VIEW_LIB)
puts "views.tcl: $::env(VIEW_LIB) from $stem at corner $view_corner"

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views.tcl: $::env(VIEW_LEF) from $stem"
}
