# timing of the placed partition in one mode (REPORT_MODE), at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CONSTRAINTS_DIR)/ire_part.$::env(REPORT_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(REPORT_MODE)
foreach corner {slow fast} {
  set file $::env(REPORTS_DIR)/3_place_timing_${mode}_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $file
  puts [format "placed %s %s: setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# size and flavours
if {$mode eq "func"} {
  report_design_area
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr count $flavour }
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  puts [format "placed cells %d: SLVT %.1f %%, LVT %.1f %%, RVT %.1f %%" $cells \
    [expr {100.0 * [dict get $count SL] / $cells}] [expr {100.0 * [dict get $count L] / $cells}] [expr {100.0 * [dict get $count R] / $cells}]]
}
