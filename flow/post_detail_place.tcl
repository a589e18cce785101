# setup repair on the placed design, so that the placed database shows what
# is left for the RTL; hold repair waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
