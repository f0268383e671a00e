# setup repair before legalization, so the placed timing includes the sizes it needs;
# hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
