# the tree builder gives 1,359 clock nets a double-spacing rule; with it,
# global routing overflowed by up to 180 tracks a cell around clustered clock
# gates and did not converge, so the clock nets are routed at default width
# and spacing
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_global_route: non-default rule taken off $cleared nets"

# rails that lost every stack to the M8 straps
source $::env(PROJECT_DIR)/flow/rail_jumpers.tcl
