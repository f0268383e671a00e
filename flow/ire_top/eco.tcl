source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set results $::env(RESULTS_DIR)
set corners {slow fast}
set block [ord::get_db_block]

# timing of mode func on the final extraction, as the final report reads it
foreach corner $corners { read_spef -corner $corner $results/6_final.spef }
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/ire_top.func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $results/6_final.spef }

proc slack_line {label} {
  foreach corner {slow fast} {
    puts [format "eco.tcl %s: %s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
slack_line before

# masters and pins of every cell before the repair, fillers left out
set masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -start_incremental

# repair on the extraction, with the flow's hold margin at both corners
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
slack_line repaired

# new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    puts "eco.tcl added $name [[$inst getMaster] getName]"
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts "eco.tcl resized $name [dict get $masters $name] -> [[$inst getMaster] getName]"
    lappend changed $inst
  }
}
foreach name [dict keys $masters] {
  if {[$block findInst $name] eq "NULL"} { puts "eco.tcl removed $name [dict get $masters $name]" }
}

# Every unchanged cell is locked while the legalizer runs, so that only new and resized cells
# move and no other net loses its routes.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach name [dict keys $statuses] {
  [$block findInst $name] setPlacementStatus [dict get $statuses $name]
}
check_placement -verbose

# nets of the changed cells, and nets whose pins changed, lose their wires
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco.tcl: [llength $changed] cells changed, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} { error "eco.tcl: nets left unrouted" }
set drc [open $::env(REPORTS_DIR)/7_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "eco.tcl: $violations routing violations"
if {$violations > 0} { error "eco.tcl: the detailed router left $violations violations" }
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $results/7_eco.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/7_eco.def
write_verilog $results/7_eco.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco.spef
foreach corner $corners { read_spef -corner $corner $results/7_eco.spef }
slack_line routed
