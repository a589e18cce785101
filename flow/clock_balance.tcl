# every tree net whose sinks all arrive early gets delay buffers in front of
# its driver, as high in the tree as its latest sink allows, and the delay
# buffers are then sized so that the sinks below each one centre in the
# window. The flow sources this inside a procedure, so the names that the
# procedures share are global.
global balance_master balance_window balance_rounds balance_added balance_arrival
global balance_children balance_sinks balance_driver balance_parent balance_late balance_early
set block [ord::get_db_block]
set ::block $block
set balance_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set balance_window 20.0
set balance_rounds 6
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
# arrivals, since this session's early ones come from the fast corner. The
# sinks' arrivals are kept, because those read after an insertion would
# already include it.
proc balance_bounds { order } {
  global balance_children balance_sinks balance_late balance_early balance_arrival
  set balance_late {}
  set balance_early {}
  set balance_arrival {}
  foreach net [lreverse $order] {
    set late -1e9
    set early 1e9
    foreach sink [dict get $balance_sinks $net] {
      lassign $sink iterm pin
      set arrival [get_property $pin arrival_max_rise]
      dict set balance_arrival $iterm $arrival
      set late [expr { max($late, $arrival) }]
      set early [expr { min($early, $arrival) }]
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

proc balance_delay { name } {
  return [expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
}

set ::balance_registers {}
foreach cell [all_registers -edge_triggered] {
  dict set ::balance_registers [[sta::sta_to_db_inst $cell] getId] 1
}
set root [[$block findBTerm clk] getNet]
set balance_added 0

# the builder's delay buffers come out first. In run outline its 41 BUFx24
# stood in front of the latest sinks as well as the early ones and set the
# target 52 ps high, and -delay_buffer_derate 0 does not stop them.
set removed 0
foreach inst [$block getInsts] {
  if { ![string match delaybuf_* [$inst getName]] } {
    continue
  }
  set name [$inst getName]
  set input [get_nets -of_objects [get_pins $name/A]]
  set output [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $output] {
    if { [get_name [get_cells -of_objects $pin]] != $name } {
      disconnect_pin $output $pin
      connect_pin $input $pin
    }
  }
  delete_instance [get_cells $name]
  delete_net $output
  incr removed
}
puts "clock_balance: $removed delay buffers of the builder removed"

# the latest sink sets the target
estimate_parasitics -placement
set order [balance_walk $root]
balance_bounds $order
set target [dict get $balance_late $root]
set floor [expr { $target - $balance_window }]

# one buffer's delay at this corner: the median of those inserted, and a
# first guess on the high side, since a surplus cannot be taken back
set step 30.0
for { set round 1 } { $round <= $balance_rounds } { incr round } {
  if { $round > 1 } {
    estimate_parasitics -placement
    set order [balance_walk $root]
    balance_bounds $order
    set delays [lsort -real [lmap cell [get_cells clkbal_*] { balance_delay [get_name $cell] }]]
    set step [lindex $delays [expr { [llength $delays] / 2 }]]
  }
  puts [format "clock_balance: round %d, sinks from %.1f to %.1f ps, target %.1f ps" $round \
    [dict get $balance_early $root] [dict get $balance_late $root] $target]

  # top down: delay a net when every sink below it is early. A chain may
  # take its latest sink up to a quarter step past the target, which the
  # sizing below takes back.
  set reach [expr { $step / 4.0 }]
  set shift [dict create $root 0.0]
  set inserted 0
  foreach net $order {
    if { ![dict exists $balance_driver $net] } {
      continue
    }
    set moved [dict get $shift [dict get $balance_parent $net]]
    set late [expr { [dict get $balance_late $net] + $moved }]
    set count [expr { $late < 0.0 ? 0 : min(int(floor(($target + $reach - $late) / $step)), 8) }]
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
    foreach sink [dict get $balance_sinks $net] {
      set iterm [lindex $sink 0]
      set arrival [expr { [dict get $balance_arrival $iterm] + $moved }]
      if { $arrival < $floor } {
        lappend early_sinks $iterm
        set late [expr { max($late, $arrival) }]
      }
    }
    set count [expr { [llength $early_sinks] ? min(int(floor(($target + $reach - $late) / $step)), 8) : 0 }]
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

# sizing: top down, each delay buffer takes the size that brings the middle
# of the sinks below it closest to the middle of the window, without taking
# its latest sink past the target. The sizes span about 17 to 27 ps, so a
# chain of two or more can take up the steps that whole buffers leave. A
# swap drops the estimated parasitics of the buffer's nets until the next
# estimate, so every size, the present one included, is timed after a swap
# and only the differences are used.
set balance_sizes {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
  BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set goal [expr { $target - $balance_window / 2.0 }]
for { set pass 1 } { $pass <= 2 } { incr pass } {
  estimate_parasitics -placement
  set order [balance_walk $root]
  balance_bounds $order
  set shift [dict create $root 0.0]
  set resized 0
  foreach net $order {
    if { ![dict exists $balance_driver $net] } {
      continue
    }
    set moved [dict get $shift [dict get $balance_parent $net]]
    set inst [[dict get $balance_driver $net] getInst]
    set name [$inst getName]
    if { [string match clkbal_* $name] } {
      set middle [expr { ([dict get $balance_late $net] + [dict get $balance_early $net]) / 2.0 + $moved }]
      set late [expr { [dict get $balance_late $net] + $moved }]
      set original [$inst getMaster]
      set delays {}
      foreach size $balance_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        dict set delays $size [balance_delay $name]
        dict set slews $size [get_property [get_pins $name/Y] slew_max_rise]
      }
      set delay [dict get $delays [$original getName]]
      set best $original
      set best_error [expr { abs($middle - $goal) }]
      set best_change 0.0
      foreach size $balance_sizes {
        set change [expr { [dict get $delays $size] - $delay }]
        set error [expr { abs($middle + $change - $goal) }]
        if { [dict get $slews $size] <= 40.0 && $late + $change <= max($target, $late) && $error < $best_error - 0.3 } {
          set best [[ord::get_db] findMaster $size]
          set best_error $error
          set best_change $change
        }
      }
      $inst swapMaster $best
      if { $best != $original } {
        incr resized
        set moved [expr { $moved + $best_change }]
      }
    }
    dict set shift $net $moved
  }
  puts "clock_balance: sizing pass $pass resized $resized delay buffers"
}
estimate_parasitics -placement
set order [balance_walk $root]
balance_bounds $order
puts [format "clock_balance: sinks from %.1f to %.1f ps" [dict get $balance_early $root] [dict get $balance_late $root]]
