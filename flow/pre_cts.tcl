# clock tree plan, first half (the flow's PRE_CTS_TCL hook, sourced inside
# a procedure: shared variables carry '::')
#
# - clock wires are estimated on M5 rather than the platform's 51 ohm/um
#   average, so that the builder sizes its buffers for the trunk layers
# - the macros' clock pins are taken off the clock net, so that the builder
#   makes no separate macro tree; macro_clocks.tcl gives each macro a buffer
#   of its own on the register tree
set_wire_rc -clock -layer M5

# the clock gate wrapper's ICGx1 (RVT) drives its registers directly. The
# gates take the tree's threshold here, since the flow's don't-use list bars
# ICG cells; clock_gates.tcl sizes them for their load after the tree
set clock_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]] } {
    $inst swapMaster $clock_gate_master
    incr clock_gates
  }
}
puts "pre_cts: $clock_gates clock gates now ICGx2_ASAP7_75t_SL"

# wide gated groups: a gate whose registers number more than gate_sinks or
# spread over more than gate_span um gets a copy beside each group of them.
# The builder gave the egress queues' 114-register gates subtrees three and
# four buffers deep (130 to 142 ps from the gate's clock pin), which set the
# insertion delay of the whole tree, and the tracker entries' gated nets
# ran 80 to 200 um, whose wire delay routing moved by up to 16 ps.
set ::gate_sinks 16
set ::gate_span 30.0
set ::gate_dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc pre_cts_split { sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::gate_dbu) }]
  set height [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::gate_dbu) }]
  if { [llength $sinks] <= $::gate_sinks && $width + $height <= $::gate_span } {
    return [list $sinks]
  }
  set sinks [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sinks] / 2 }]
  return [concat [pre_cts_split [lrange $sinks 0 [expr { $half - 1 }]]] [pre_cts_split [lrange $sinks $half end]]]
}

set gate_copies 0
set split_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getMaster] != $clock_gate_master } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  set groups [pre_cts_split $sinks]
  if { [llength $groups] < 2 } {
    continue
  }
  incr split_gates

  # the group nearest the gate keeps it
  lassign [$inst getLocation] gate_x gate_y
  set centres {}
  set nearest 0
  set nearest_distance -1
  foreach group $groups {
    set x [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group] }]
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $nearest_distance < 0 || $distance < $nearest_distance } {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres [list $group $x $y]
  }
  set index 0
  foreach centre $centres {
    if { $index == $nearest } {
      incr index
      continue
    }
    lassign $centre group x y
    set name "[$inst getName]_split$index"
    incr index
    set copy [odb::dbInst_create [ord::get_db_block] $clock_gate_master $name]
    set copy_net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr { int($x) }] [expr { int($y) }]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "pre_cts: $split_gates clock gates split, $gate_copies copies"

# the copies share their gate's enable net, which placement repaired before
# it reached them: one enable drove 15 copies at a 489 ps slew, 275 ps from
# its inverter to the gates, and held the repair after the tree at -268 ps
estimate_parasitics -placement
repair_design_helper

# every sink of the port clock nets, for clock_orphans.tcl after the tree
set ::clock_sink_pins {}
foreach name {clk cfg_clk} {
  set net [[ord::get_db_block] findNet $name]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      lappend ::clock_sink_pins [list $iterm $name]
    }
  }
}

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
