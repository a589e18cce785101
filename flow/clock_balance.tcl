# every tree net whose sinks all arrive early gets delay buffers in front of
# its driver, as high in the tree as its latest sink allows. The builder
# balances gated branches against free ones only coarsely, and left 80 to
# 130 ps between the registers at SS. The flow sources this inside a
# procedure, so the names that the procedures share are global.
global balance_master balance_window balance_rounds balance_added
global balance_children balance_sinks balance_driver balance_parent balance_late balance_early
set block [ord::get_db_block]
set ::block $block
set balance_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set balance_window 20.0
set balance_rounds 5
set_propagated_clock [all_clocks]

proc balance_is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match CKINV* $master] }]
}

# the tree below the clock port: children and sinks of each net
proc balance_walk { root } {
  global balance_children balance_sinks balance_driver balance_parent
  set balance_children {}
  set balance_sinks {}
  set balance_driver {}
  set balance_parent {}
  set order {}
  set queue [list $root]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend order $net
    dict set balance_children $net {}
    dict set balance_sinks $net {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      set below [expr { $output == "NULL" ? "NULL" : [$output getNet] }]
      if { ([balance_is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]) && $below != "NULL" } {
        dict lappend balance_children $net $below
        dict set balance_driver $below $iterm
        dict set balance_parent $below $net
        lappend queue $below
      } elseif { [dict exists $::balance_registers [$inst getId]] || [[$inst getMaster] isBlock] } {
        dict lappend balance_sinks $net [list $iterm [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      }
    }
  }
  return $order
}

# latest and earliest arrival below each net, leaves first; both are late
# arrivals, since this session's early ones come from the fast corner
proc balance_bounds { order } {
  global balance_children balance_sinks balance_late balance_early
  set balance_late {}
  set balance_early {}
  foreach net [lreverse $order] {
    set late -1e9
    set early 1e9
    foreach sink [dict get $balance_sinks $net] {
      set pin [lindex $sink 1]
      set late [expr { max($late, [get_property $pin arrival_max_rise]) }]
      set early [expr { min($early, [get_property $pin arrival_max_rise]) }]
    }
    foreach child [dict get $balance_children $net] {
      set late [expr { max($late, [dict get $balance_late $child]) }]
      set early [expr { min($early, [dict get $balance_early $child]) }]
    }
    dict set balance_late $net $late
    dict set balance_early $net $early
  }
}

# sinks that hang on a net with subtrees below it get a delay buffer of
# their own when they arrive early
proc balance_split { net sinks } {
  global block balance_master balance_added
  set name clkbal_[incr balance_added]
  set buffer [odb::dbInst_create $block $balance_master $name]
  set below [odb::dbNet_create $block ${name}_net]
  $below setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr { $x + $sink_x / [llength $sinks] }]
    set y [expr { $y + $sink_y / [llength $sinks] }]
    $iterm disconnect
    $iterm connect $below
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $below
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# a chain of delay buffers between a driver's clock input and its net
proc balance_insert { iterm count } {
  global block balance_master balance_added
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for { set index 0 } { $index < $count } { incr index } {
    set feed [$iterm getNet]
    set name clkbal_[incr balance_added]
    set buffer [odb::dbInst_create $block $balance_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

set ::balance_registers {}
foreach cell [all_registers -edge_triggered] {
  dict set ::balance_registers [[sta::sta_to_db_inst $cell] getId] 1
}
set root [[$block findBTerm clk] getNet]
set balance_added 0

for { set round 1 } { $round <= $balance_rounds } { incr round } {
  estimate_parasitics -placement
  set order [balance_walk $root]
  balance_bounds $order
  set target [dict get $balance_late $root]
  set floor [expr { $target - $balance_window }]
  puts [format "clock_balance: round %d, sinks from %.1f to %.1f ps" $round [dict get $balance_early $root] $target]

  # one buffer's delay at this corner, from the cell that is inserted; the
  # first guess is high, since a surplus cannot be taken back
  set step 30.0
  if { $round > 1 && [llength [get_cells clkbal_*]] } {
    set sample [lindex [get_cells clkbal_*] 0]
    set step [expr { [get_property [get_pins [get_name $sample]/Y] arrival_max_rise]
      - [get_property [get_pins [get_name $sample]/A] arrival_max_rise] }]
  }

  # top down: delay a net when every sink below it is early
  set shift [dict create $root 0.0]
  set inserted 0
  foreach net $order {
    if { ![dict exists $balance_driver $net] } {
      continue
    }
    set moved [dict get $shift [dict get $balance_parent $net]]
    set late [expr { [dict get $balance_late $net] + $moved }]
    set early [expr { [dict get $balance_early $net] + $moved }]
    set count [expr { int(floor(min($target - $late, $floor + $step / 2.0 - $early) / $step)) }]
    if { $count > 0 } {
      balance_insert [dict get $balance_driver $net] $count
      incr inserted $count
      set moved [expr { $moved + $count * $step }]
    }
    dict set shift $net $moved

    # early sinks beside subtrees
    if { [llength [dict get $balance_children $net]] == 0 } {
      continue
    }
    set early_sinks {}
    set late -1e9
    set early 1e9
    foreach sink [dict get $balance_sinks $net] {
      lassign $sink iterm pin
      set arrival [expr { [get_property $pin arrival_max_rise] + $moved }]
      if { $arrival < $floor - $step / 2.0 } {
        lappend early_sinks $iterm
        set late [expr { max($late, $arrival) }]
        set early [expr { min($early, $arrival) }]
      }
    }
    set count [expr { int(floor(min($target - $late, $floor + $step / 2.0 - $early) / $step)) }]
    if { $count > 0 } {
      set input [balance_split $net $early_sinks]
      if { $count > 1 } {
        balance_insert $input [expr { $count - 1 }]
      }
      incr inserted $count
    }
  }
  puts "clock_balance: round $round inserted $inserted buffers of [format %.1f $step] ps"
  if { $inserted == 0 } {
    break
  }
}
estimate_parasitics -placement
