# The last incremental routes of the flow go round the crowded mouths of the channels beside
# u_part3 and cost the stream inputs up to 200 ps after repair had met them, so repair runs
# once more on the routes as they stand.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "grt_repair.tcl: %s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
