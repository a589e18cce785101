# clock tree plan, first half (the flow's PRE_CTS_TCL hook, sourced inside
# a procedure: shared variables carry '::')
#
# - clock wires are estimated on M5 rather than the platform's 51 ohm/um
#   average, so that the builder sizes its buffers for the trunk layers
# - the macros' clock pins are taken off the clock net, so that the builder
#   makes no separate macro tree; post_cts.tcl hangs each one on the nearest
#   ungated leaf of the register tree
set_wire_rc -clock -layer M5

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
