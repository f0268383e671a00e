source [file join [file dirname [info script]] part_clock.tcl]

# port budgets follow the tree: the constraints are read again with the tree in place, so the
# delays count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
part_clock::report $::env(PART_SLOW_LIB)
part_clock::regions

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts_repair.tcl: %s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
part_clock::report $::env(PART_SLOW_LIB)
part_clock::regions
report_clock_skew
