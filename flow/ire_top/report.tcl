# Timing, limits and area of one stage (REPORT_STAGE). Stages before routing are timed with
# the flow's constraints as saved and estimated wires; the final stage with the extraction read
# at each corner and the sign-off constraints of one mode (REPORT_MODE).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] part_clock.tcl]
set stage $::env(REPORT_STAGE)
set reports $::env(REPORTS_DIR)
set corners {slow fast}

if {[string match {[67]_*} $stage]} {
  set mode $::env(REPORT_MODE)
  set name ${stage}_$mode
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $corners { read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef }
  # the constraints measure the tree when read, and the loads they set need the extraction again
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/ire_top.$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners { read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef }
} else {
  set name $stage
  switch -glob $stage {
    3_3_* { load_design $stage.odb 2_floorplan.sdc }
    default { load_design $stage.odb $stage.sdc }
  }
  if {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# timing at each corner, the slow one first
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${name}_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${name}_hold_$corner.rpt
  puts "corner $corner, worst setup and hold endpoints"
  report_checks -corner $corner -path_delay max -format end -group_path_count 3
  report_checks -corner $corner -path_delay min -format end -group_path_count 3
}
foreach corner $corners {
  puts [format "report %s %s: setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps, TNS %.1f ps" $name $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -format end -slack_max 0 -group_path_count 10000 > $reports/${name}_failing.rpt
report_checks -path_delay min -format end -slack_max 0 -group_path_count 10000 >> $reports/${name}_failing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
check_setup -verbose > $reports/${name}_check_setup.rpt

# area and utilization over the core, partitions and taps counted
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {$core_area - ($used - $cell_area)}]
puts [format "report %s: core %.0f um2, cells %d, cell area %.0f um2, utilization %.1f %% (partitions, taps and cells), top cells over the free core %.1f %%" \
  $name $core_area $cells $cell_area [expr {100 * $used / $core_area}] [expr {100 * $cell_area / $free}]]

# the grouped registers lie in their regions, while the regions stand
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set outside 0
  foreach inst [$group getInsts] {
    set inside 0
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set inside 1 }
    }
    if {!$inside} { incr outside }
  }
  puts "[$group getName]: [llength [$group getInsts]] cells, $outside outside their region"
}

# the tree, once built
if {![string match 3_* $stage]} {
  part_clock::report $::env(PART_SLOW_LIB)
  part_clock::regions
  report_clock_skew
}
