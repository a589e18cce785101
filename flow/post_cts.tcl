# clock tree plan, second half (the flow's POST_CTS_TCL hook): sinks that
# the builder left off are connected, the spare flops and the macros go onto
# the register tree, the clock gates are sized,
# wide leaves are split and early branches are delayed, then the port budgets are read again against the built tree
# (the flow skips its own repair after the tree), the scan chains are
# reordered along the tree, and setup and hold are repaired at both corners
source $::env(PROJECT_DIR)/flow/clock_orphans.tcl
source $::env(PROJECT_DIR)/flow/clock_spares.tcl
source $::env(PROJECT_DIR)/flow/macro_clocks.tcl
source $::env(PROJECT_DIR)/flow/clock_gates.tcl
source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# port budgets against the built tree, then repair at both corners
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
