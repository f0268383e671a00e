# timing of the routed partition in one mode (REPORT_MODE), at both corners,
# from the final extraction read once for each corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# the constraints measure the tree when read; the loads they set need the
# parasitics read once more
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/ire_part.$::env(REPORT_MODE).sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set mode $::env(REPORT_MODE)
foreach corner {slow fast} {
  set file $::env(REPORTS_DIR)/6_final_timing_${mode}_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 >> $file
  puts [format "final %s %s: setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps, TNS %.1f ps" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$mode eq "func"} {
  report_design_area
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr count $flavour }
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  puts [format "final cells %d: SLVT %.1f %%, LVT %.1f %%, RVT %.1f %%" $cells \
    [expr {100.0 * [dict get $count SL] / $cells}] [expr {100.0 * [dict get $count L] / $cells}] [expr {100.0 * [dict get $count R] / $cells}]]
}
