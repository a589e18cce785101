# wide leaves: a leaf buffer whose registers spread over more than
# leaf_span um gets clones beside its input, one for each group of its
# registers. The builder's trees under a clock gate take up to 15 sinks a
# leaf, and the tracker entries' and ring slices' registers spread over 80
# to 130 um, which broke the 60 ps clock slew at TT.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_span 30.0

set leaf_registers {}
foreach cell [all_registers -edge_triggered] {
  dict set leaf_registers [[sta::sta_to_db_inst $cell] getId] 1
}

set wide_leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  # registers only, besides the builder's dummy loads
  set sinks {}
  set branches 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [dict exists $leaf_registers [$inst getId]] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    } elseif { [$inst getFirstOutput] != "NULL" && [[$inst getFirstOutput] getNet] != "NULL" } {
      incr branches
    }
  }
  if { [llength $sinks] < 2 || $branches } {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu) }]
  set height [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  if { $width + $height > $leaf_span } {
    lappend wide_leaves [list $net $driver $sinks [expr { $width >= $height ? 1 : 2 }] [expr { $width + $height }]]
  }
}

# groups are cut along the longer side, so that each stays within the span
set clones 0
foreach leaf $wide_leaves {
  lassign $leaf net driver sinks axis span
  set groups [expr { int(ceil($span / $leaf_span)) }]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr { int(ceil([llength $sinks] / double($groups))) }]
  set inst [$driver getInst]
  set feed [[$inst findITerm A] getNet]
  lassign [$inst getLocation] driver_x driver_y

  # the group nearest the driver stays on it
  set nearest -1
  set nearest_distance 0
  set centres {}
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $sinks [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    if { ![llength $members] } {
      continue
    }
    set x [expr { [tcl::mathop::+ {*}[lmap sink $members { lindex $sink 1 }]] / [llength $members] }]
    set y [expr { [tcl::mathop::+ {*}[lmap sink $members { lindex $sink 2 }]] / [llength $members] }]
    lappend centres [list $members $x $y]
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $nearest < 0 || $distance < $nearest_distance } {
      set nearest [expr { [llength $centres] - 1 }]
      set nearest_distance $distance
    }
  }
  set index 0
  foreach centre $centres {
    if { $index == $nearest } {
      incr index
      continue
    }
    incr index
    lassign $centre members x y
    set name clkleaf_clone_[incr clones]
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $feed
    [$clone findITerm Y] connect $clone_net
    foreach sink $members {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr { int($x) }] [expr { int($y) }]
    $clone setPlacementStatus PLACED
  }
}
puts "clock_leaves: [llength $wide_leaves] leaves wider than $leaf_span um, $clones clones"
