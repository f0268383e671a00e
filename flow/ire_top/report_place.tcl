source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# timing at each corner, the slow one first
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $reports/${stage}_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $reports/${stage}_hold_$corner.rpt
  puts "corner $corner, worst setup and hold endpoints"
  report_checks -corner $corner -path_delay max -format end -group_path_count 3
  report_checks -corner $corner -path_delay min -format end -group_path_count 3
}
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
check_setup -verbose > $reports/${stage}_check_setup.rpt

# area and utilization over the core, with partitions and taps counted
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {$core_area - ($used - $cell_area)}]
puts [format "core %.0f um2, cells %d, cell area %.0f um2, utilization %.1f %% (partitions, taps and cells), top cells over the free core %.1f %%" \
  $core_area $cells $cell_area [expr {100 * $used / $core_area}] [expr {100 * $cell_area / $free}]]

# the grouped registers lie in their regions
foreach group [$block getGroups] {
  set region [$group getRegion]
  set outside 0
  foreach inst [$group getInsts] {
    set inside 0
    foreach box [$region getBoundaries] {
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set inside 1 }
    }
    if {!$inside} { incr outside }
  }
  puts "[$group getName]: [llength [$group getInsts]] registers, $outside outside their region"
}

# worst late path of each failing register, with its logic, wire and distance
report_failing_paths -format tsv -scene slow -file $reports/${stage}_failing.tsv
