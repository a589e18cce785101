# clock tree plan, second half (the flow's POST_CTS_TCL hook): the macros
# go onto the register tree, wide leaves are split and early branches are
# delayed, then the port budgets are read again against the built tree
# (the flow skips its own repair after the tree), the scan chains are
# reordered along the tree, and setup and hold are repaired at both corners
source $::env(PROJECT_DIR)/flow/macro_clocks.tcl
source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# port budgets against the built tree, then repair at both corners
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/flow.sdc
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl

# spare flops are held at their listed size from here on (run rebuild's
# repair made spare_x5_flop_4 an SDFHx3); they stay free until the tree is
# built, since a dont_touch flop stops the tree builder, and until the chains
# are reordered, since odb connects no pin of a dont_touch cell
set held_spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_flop_* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr held_spares
  }
}
puts "post_cts: $held_spares spare flops held at their size"
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
