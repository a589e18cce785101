# ECO hooks for revision B0 (the flow's PRE_FLOORPLAN_TCL hook): the tie
# cells, the select inverter and the kept loads of the status hooks are
# marked dont_touch with the nets that B0 reconnects, before the floorplan's
# dead-logic removal and tie repair. Without this, repair_tie_fanout
# replaces the kept tie cells and eliminate_dead_logic removes the event
# net's load (design review H2). The pick muxes and the pointer gate are
# left free, so that repair may size them or swap their threshold.
#
# The hooks are found by the instance names of rtl/eco_hooks.v; the script
# stops when one is missing, so that a renamed or lost hook cannot pass.
set block [ord::get_db_block]

proc hook_find_inst { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}
set ::block $block

set hook_cells {
  *hook_select_unit*select_tie
  *hook_select_unit*select_inv
  *hook_status*bit12_tie
  *hook_status*event_load
  *hook_status*clear_gate
}
set held_cells 0
set held_nets 0
foreach pattern $hook_cells {
  set insts [hook_find_inst $pattern]
  if { [llength $insts] != 1 } {
    error "hooks: [llength $insts] instances match $pattern, not 1"
  }
  set inst [lindex $insts 0]
  $inst setDoNotTouch 1
  incr held_cells
  # the nets that B0 reconnects: each cell's output (the select and its
  # inverse, bit 12, the clearing write) and the event load's input
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] && ![string match *event_load [$inst getName]] } {
      continue
    }
    if { ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
}
set muxes [llength [hook_find_inst *hook_pick*mux*]]
if { $muxes == 0 } {
  error "hooks: no pick mux cell found"
}
puts "hooks: $held_cells cells and $held_nets nets dont_touch; $muxes pick mux cells left to repair"
