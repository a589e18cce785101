# spare flops join the nearest leaf of functional registers within reach,
# at most six on a leaf. The builder gave the spare clusters leaves of their own, fed
# over long wires, and those were the latest sinks of the tree (413 ps at
# placement against a median of 334 ps)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_pattern {spare_*_flop_*}
set reach [expr { 20 * $dbu }]

# the clock port that a net's buffers lead up to
proc clock_spares_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set functional 0
  set other 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if { [string match $spare_pattern [$inst getName]] || $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr functional
    } else {
      incr other
    }
  }
  if { $functional > 0 && $other == 0 && [clock_spares_root $net] == "clk" } {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

set moved 0
set farthest 0.0
set emptied {}
set added {}
foreach inst [$block getInsts] {
  if { ![string match $spare_pattern [$inst getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  set old [$clock getNet]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if { [dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 6 } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance <= $reach && ($best == "" || $distance < $best_distance) } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" || $best == $old } {
    continue
  }
  $clock disconnect
  $clock connect $best
  dict incr added [$best getName]
  incr moved
  set farthest [expr { max($farthest, $best_distance / double($dbu)) }]
  if { $old != "NULL" } {
    dict set emptied [$old getName] $old
  }
}

# leaf buffers left without a load go, and so do their feeds if emptied
set removed 0
while { [dict size $emptied] } {
  set next {}
  dict for {name net} $emptied {
    # the builder's dummy loads drive nothing
    set loads 0
    set dummies {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        lappend dummies [$iterm getInst]
      } else {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if { $loads || $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    set buffer [$driver getInst]
    set feed [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if { $feed != "NULL" } {
      dict set next [$feed getName] $feed
    }
  }
  set emptied $next
}
set spares [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] $spare_pattern]]
puts [format "clock_spares: %d of %d spare flops moved to functional leaves, farthest %.1f um, %d buffers removed" \
  $moved $spares $farthest $removed]
