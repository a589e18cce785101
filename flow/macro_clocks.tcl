# each macro that pre_cts.tcl took off the clock gets a buffer of its own
# beside its clock pins, fed from an ungated net one level above the leaves.
# A macro clock pin loads as much as 55 flops, so a macro hung on a leaf
# slowed that leaf to over 100 ps of slew and made the macros the latest
# sinks of the tree.
set block [ord::get_db_block]
set macro_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc macro_clocks_is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match CKINV* $master] }]
}

# leaf buffers below a net: tree buffers whose output reaches a register;
# clock gates end the walk. Registers are asked of the timer, since the
# builder's dummy loads are inverters that drive nothing.
set ::macro_clocks_registers {}
foreach cell [all_registers -edge_triggered] {
  dict set ::macro_clocks_registers [[sta::sta_to_db_inst $cell] getId] 1
}

proc macro_clocks_leaf_buffers { net } {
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
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![macro_clocks_is_buffer $inst] } {
        continue
      }
      # the builder's dummy loads drive nothing
      set output [$inst getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        continue
      }
      set below [$output getNet]
      set reaches_register 0
      foreach load [$below getITerms] {
        if { ![$load isOutputSignal] && [dict exists $::macro_clocks_registers [[$load getInst] getId]] } {
          set reaches_register 1
          break
        }
      }
      if { $reaches_register } {
        lappend leaves $inst
      }
      lappend queue $below
    }
  }
  return $leaves
}

set by_instance {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend by_instance [[$iterm getInst] getName] $entry
}
set leaf_buffers {}
dict for {inst_name entries} $by_instance {
  set net_name [lindex $entries 0 1]
  set root [$block findNet $net_name]
  if { $root == "NULL" } {
    error "macro_clocks: clock net $net_name is gone after the tree"
  }
  if { ![dict exists $leaf_buffers $net_name] } {
    dict set leaf_buffers $net_name [macro_clocks_leaf_buffers $root]
  }

  # buffer at the mean of the macro's clock pins
  set pin_x 0
  set pin_y 0
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found x y
    if { !$found } {
      error "macro_clocks: $inst_name has a clock pin without a shape"
    }
    set pin_x [expr { $pin_x + $x / [llength $entries] }]
    set pin_y [expr { $pin_y + $y / [llength $entries] }]
  }
  # the feed of the nearest leaf buffer, whose wire already runs there. The
  # feed whose driver was nearest left macros 50 to 100 um from it and made
  # them the latest sinks of the tree
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaf_buffers $net_name] {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "macro_clocks: no leaf buffer of $net_name for $inst_name"
  }
  set feed [[$best findITerm A] getNet]

  set name [string map {\\ {} [ _ ] _ . _} $inst_name]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$name]
  set clock_net [odb::dbNet_create $block clknet_macro_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach entry $entries {
    [lindex $entry 0] connect $clock_net
  }

  # beside the pins, outside the macro; detailed placement legalizes it
  set box [[$block findInst $inst_name] getBBox]
  set x [expr { $pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [$macro_buffer_master getWidth] : [$box xMax] }]
  $buffer setLocation $x [expr { int($pin_y) }]
  $buffer setPlacementStatus PLACED
  puts [format "macro_clocks: %s driven by %s from %s, %.1f um from its leaf buffer" $inst_name \
    [$buffer getName] [$feed getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}
