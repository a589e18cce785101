# clock tree plan, first half (the flow's PRE_CTS_TCL hook, sourced inside
# a procedure: shared variables carry '::')
#
# - clock wires are estimated on M5 rather than the platform's 51 ohm/um
#   average, so that the builder sizes its buffers for the trunk layers
# - the macros' clock pins are taken off the clock net, so that the builder
#   makes no separate macro tree; macro_clocks.tcl gives each macro a buffer
#   of its own on the register tree
set_wire_rc -clock -layer M5

# the clock gate wrapper's ICGx1 (RVT) drives a whole subtree and cost 21 ps
# of insertion delay against an LVT ICGx2. The gates take the tree's Vt and
# the x2 size here, since the flow's don't-use list bars ICG cells.
set clock_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]] } {
    $inst swapMaster $clock_gate_master
    incr clock_gates
  }
}
puts "pre_cts: $clock_gates clock gates now ICGx2_ASAP7_75t_L"

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off their clock nets"
