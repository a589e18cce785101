# each macro clock pin that pre_cts.tcl took off goes onto the nearest leaf
# net of the register tree grown from the same net, never behind a clock
# gate; a leaf takes at most two macros
set block [ord::get_db_block]

proc post_cts_is_clock_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match CKINV* $master] }]
}

# leaf nets below a net: nets driven by a buffer of the tree that reach at
# least one register; clock gates end the walk, and a net that reaches only
# clock gates is no leaf, since it arrives a gate and a subtree early
proc post_cts_leaves { net } {
  set leaves {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set reaches_sink 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [post_cts_is_clock_buffer $inst] } {
        # the builder's dummy loads drive nothing
        set output [$inst getFirstOutput]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      } elseif { ![string match ICG* [[$inst getMaster] getName]] } {
        set reaches_sink 1
      }
    }
    if { $reaches_sink } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc post_cts_driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "post_cts: net [$net getName] has no driver"
}

set leaf_macros {}
set by_instance {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend by_instance [[$iterm getInst] getName] $entry
}
dict for {inst_name entries} $by_instance {
  set net_name [lindex $entries 0 1]
  set root [$block findNet $net_name]
  if { $root == "NULL" } {
    error "post_cts: clock net $net_name is gone after the tree"
  }
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf [post_cts_leaves $root] {
    if { [dict exists $leaf_macros [$leaf getName]] && [dict get $leaf_macros [$leaf getName]] >= 2 } {
      continue
    }
    lassign [post_cts_driver_location $leaf] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "post_cts: no leaf of $net_name for $inst_name"
  }
  foreach entry $entries {
    [lindex $entry 0] connect $best
  }
  dict incr leaf_macros [$best getName]
  puts [format "post_cts: %s on leaf %s, %.1f um from its driver" $inst_name [$best getName] \
    [expr { $best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]]
}

