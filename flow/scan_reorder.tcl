set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a second run in one session must not reuse the first one's caches
if { [namespace exists ::scan_reorder] } {
  namespace delete ::scan_reorder
}

# a picosecond of predicted hold slack short of the target costs 1.4 um of
# scan wire; a um of wire adds about 0.7 ps to a link, so a longer hop never
# pays for itself; the target keeps 8 ps (1.5 deviations of the slack fit)
# above the repair margin
namespace eval ::scan_reorder {
  variable weight 1.4
  variable margin [expr { [info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0 }]
  variable target [expr { $margin + 8.0 }]
  variable pitch 8.0
  variable offset 0.0
  variable per_um 0.0
}

# scan inputs and scan-out ports a net reaches through buffers
proc ::scan_reorder::sinks { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] } {
        if { [[$iterm getMTerm] getName] == "SI" } {
          lappend sinks $iterm
        }
      } elseif { [regexp {^(BUF|HB)} $master] && [$inst getFirstOutput] != "NULL" && [[$inst getFirstOutput] getNet] != "NULL" } {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $sinks
}

# the clock net one stage up the tree, or "" at the clock port
proc ::scan_reorder::parent { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    set input [$inst findITerm CLK]
  } elseif { [regexp {^(BUF|HB|CKINV|INV)} $master] } {
    set input [$inst findITerm A]
  } else {
    error "scan_reorder: clock net [$net getName] is driven by [$inst getName] ($master)"
  }
  if { [$input getNet] == "NULL" } {
    error "scan_reorder: [$inst getName] on the clock tree has no input"
  }
  return [[$input getNet] getName]
}

# early and late rising clock arrival at a pin in ps, at one corner
proc ::scan_reorder::arrival { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set time ""
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> name] || $name != $corner } {
        continue
      }
      set arrival [expr { [$path arrival] * 1e12 }]
      if { $time == "" || ($side == "min" ? $arrival < $time : $arrival > $time) } {
        set time $arrival
      }
    }
    $paths finish
    if { $time == "" } {
      error "scan_reorder: no propagated clock arrives at [get_full_name $pin] at corner $corner"
    }
    lappend times $time
  }
  return $times
}

proc ::scan_reorder::corners { pin } {
  set names {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while { [$paths has_next] } {
    if { [regexp {^\S+ (\S+) } [[$paths next] tag] -> name] } {
      lappend names $name
    }
  }
  $paths finish
  return [lsort -unique $names]
}

# common path pessimism that the timer gives back between two leaves
proc ::scan_reorder::credit { from to } {
  variable ancestors
  variable pessimism
  variable credits
  if { [info exists credits($from,$to)] } {
    return $credits($from,$to)
  }
  set credit 0.0
  foreach net $ancestors($to) {
    if { [lsearch -exact $ancestors($from) $net] >= 0 } {
      set credit $pessimism($net)
      break
    }
  }
  set credits($from,$to) $credit
  return $credit
}

proc ::scan_reorder::slack { from to } {
  variable x
  variable y
  variable early
  variable late
  variable leaf
  variable offset
  variable per_um
  set distance [expr { abs($x($from) - $x($to)) + abs($y($from) - $y($to)) }]
  return [expr { $early($from) - $late($to) + [credit $leaf($from) $leaf($to)] + $offset + $per_um * $distance }]
}

proc ::scan_reorder::cost { from to } {
  variable x
  variable y
  variable weight
  variable target
  set distance [expr { abs($x($from) - $x($to)) + abs($y($from) - $y($to)) }]
  set slack [slack $from $to]
  return [expr { $slack < $target ? $distance + $weight * ($target - $slack) : $distance }]
}

# cheapest flop still in the grid, searched ring by ring outward from the
# launch flop; cost is never below distance, so the search stops once a ring
# lies farther than the best cost found; data from the scan-in pin is timed
# from the mean clock arrival, so the first flop is a near one with an early
# clock
proc ::scan_reorder::best { from px py } {
  variable cells
  variable x
  variable y
  variable late
  variable earliest
  variable weight
  variable pitch
  variable rings
  set cx [expr { int($px / $pitch) }]
  set cy [expr { int($py / $pitch) }]
  set best ""
  set best_cost 0.0
  for { set ring 0 } { $ring <= $rings } { incr ring } {
    if { $best != "" && ($ring - 1) * $pitch > $best_cost } {
      break
    }
    set keys {}
    for { set dx -$ring } { $dx <= $ring } { incr dx } {
      lappend keys [expr { $cx + $dx }],[expr { $cy - $ring }]
      if { $ring > 0 } {
        lappend keys [expr { $cx + $dx }],[expr { $cy + $ring }]
      }
    }
    for { set dy [expr { 1 - $ring }] } { $dy < $ring } { incr dy } {
      lappend keys [expr { $cx - $ring }],[expr { $cy + $dy }]
      lappend keys [expr { $cx + $ring }],[expr { $cy + $dy }]
    }
    foreach key $keys {
      if { ![info exists cells($key)] } {
        continue
      }
      foreach flop $cells($key) {
        if { $from == "" } {
          set cost [expr { abs($x($flop) - $px) + abs($y($flop) - $py) + $weight * ($late($flop) - $earliest) }]
        } else {
          set cost [cost $from $flop]
        }
        if { $best == "" || $cost < $best_cost } {
          set best $flop
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# flops of one leaf from an entry flop, nearest first
proc ::scan_reorder::walk_leaf { entry others } {
  variable x
  variable y
  set order [list $entry]
  set current $entry
  while { [llength $others] > 0 } {
    set next ""
    foreach flop $others {
      set distance [expr { abs($x($flop) - $x($current)) + abs($y($flop) - $y($current)) }]
      if { $next == "" || $distance < $next_distance } {
        set next $flop
        set next_distance $distance
      }
    }
    lappend order $next
    set others [lsearch -all -inline -exact -not $others $next]
    set current $next
  }
  return $order
}

# chains as wired, from each scan_in port to its scan_out port
set chains {}
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  error "scan_reorder: no scan_in ports"
}
set seen {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if { $in_net == "NULL" } {
    error "scan_reorder: scan_in\[$chain\] is unconnected"
  }
  set members {}
  set net $in_net
  while { 1 } {
    set sinks [::scan_reorder::sinks $net]
    if { [llength $sinks] != 1 } {
      error "scan_reorder: chain $chain has [llength $sinks] scan loads after position [llength $members]"
    }
    set sink [lindex $sinks 0]
    if { [string match *dbBTerm* $sink] } {
      if { [$sink getName] != "scan_out\[$chain\]" } {
        error "scan_reorder: chain $chain ends on [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    if { [dict exists $seen [$inst getName]] } {
      error "scan_reorder: [$inst getName] is on a chain twice"
    }
    dict set seen [$inst getName] 1
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      error "scan_reorder: [$inst getName] has no QN net"
    }
  }
  if { [llength $members] < 2 } {
    error "scan_reorder: chain $chain holds [llength $members] flops"
  }
  dict set chains $chain $members
}

# hold corner, fast when the session has several; the timer finds arrivals
# only when timing is asked for, and the flow asks for none before this hook
sta::worst_slack_cmd min
set probe [get_pins "[[lindex [dict get $chains 0] 0] getName]/CLK"]
set corners [::scan_reorder::corners $probe]
if { [lsearch -exact $corners fast] >= 0 } {
  set corner fast
} elseif { [llength $corners] == 1 } {
  set corner [lindex $corners 0]
} else {
  error "scan_reorder: corners '$corners' name no fast corner"
}

# leaves, their path up the tree, and clock arrivals at the corner
set flop_ids {}
set leaf_ids {}
set chain_roots {}
set link_slacks {}
dict for {chain members} $chains {
  set roots {}
  foreach inst $members {
    set name [$inst getName]
    set flop [dict size $flop_ids]
    dict set flop_ids $name $flop
    set flop_insts($flop) $inst
    set box [$inst getBBox]
    set ::scan_reorder::x($flop) [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set ::scan_reorder::y($flop) [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    lassign [::scan_reorder::arrival [get_pins "$name/CLK"] $corner] ::scan_reorder::early($flop) ::scan_reorder::late($flop)
    set leaf_net [[$inst findITerm CLK] getNet]
    if { ![dict exists $leaf_ids [$leaf_net getName]] } {
      set leaf [dict size $leaf_ids]
      dict set leaf_ids [$leaf_net getName] $leaf
      set path {}
      for { set net_name [$leaf_net getName] } { $net_name != "" } { set net_name [::scan_reorder::parent [$block findNet $net_name]] } {
        lappend path $net_name
        if { ![info exists ::scan_reorder::pessimism($net_name)] } {
          set driver [[$block findNet $net_name] getFirstOutput]
          if { $driver == "NULL" } {
            set ::scan_reorder::pessimism($net_name) 0.0
          } else {
            lassign [::scan_reorder::arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $corner] low high
            set ::scan_reorder::pessimism($net_name) [expr { $high - $low }]
          }
        }
      }
      set ::scan_reorder::ancestors($leaf) $path
    }
    set ::scan_reorder::leaf($flop) [dict get $leaf_ids [$leaf_net getName]]
    lappend roots [lindex $::scan_reorder::ancestors($::scan_reorder::leaf($flop)) end]
  }

  # a chain on one clock needs no lockup latch
  set roots [lsort -unique $roots]
  if { [llength $roots] != 1 } {
    error "scan_reorder: chain $chain is clocked from $roots"
  }
  set root_bterms [[$block findNet [lindex $roots 0]] getBTerms]
  dict set chain_roots $chain [expr { [llength $root_bterms] ? [[lindex $root_bterms 0] getName] : [lindex $roots 0] }]

  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    set slack [get_property [get_pins "[$capture getName]/SI"] slack_min]
    if { $slack != "INF" } {
      lappend link_slacks [dict get $flop_ids [$launch getName]] [dict get $flop_ids [$capture getName]] $slack
    }
  }
}

# hold slack of a link is fitted on the stitched links as the clock skew
# after pessimism removal plus an offset and a delay per um of wire; the
# slack procedure gives the bare skew while both are still zero
set count 0
set sum_distance 0.0
set sum_residue 0.0
set sum_square 0.0
set sum_product 0.0
foreach {launch capture slack} $link_slacks {
  set distance [expr { abs($::scan_reorder::x($launch) - $::scan_reorder::x($capture)) + abs($::scan_reorder::y($launch) - $::scan_reorder::y($capture)) }]
  set residue [expr { $slack - [::scan_reorder::slack $launch $capture] }]
  incr count
  set sum_distance [expr { $sum_distance + $distance }]
  set sum_residue [expr { $sum_residue + $residue }]
  set sum_square [expr { $sum_square + $distance * $distance }]
  set sum_product [expr { $sum_product + $distance * $residue }]
}
set spread [expr { $count * $sum_square - $sum_distance * $sum_distance }]
if { $count < 100 || $spread <= 0.0 } {
  error "scan_reorder: $count timed scan links are too few to fit hold slack"
}
set ::scan_reorder::per_um [expr { ($count * $sum_product - $sum_distance * $sum_residue) / $spread }]
set ::scan_reorder::offset [expr { ($sum_residue - $::scan_reorder::per_um * $sum_distance) / $count }]
set deviation 0.0
foreach {launch capture slack} $link_slacks {
  set deviation [expr { $deviation + pow($slack - [::scan_reorder::slack $launch $capture], 2) }]
}
puts [format "scan_reorder: link hold slack fitted on %d links at corner %s: skew + %.1f ps + %.2f ps/um, %.1f ps deviation" \
  $count $corner $::scan_reorder::offset $::scan_reorder::per_um [expr { sqrt($deviation / $count) }]]

set die [$block getDieArea]
set ::scan_reorder::rings [expr { int(max([$die dx], [$die dy]) / double($dbu) / $::scan_reorder::pitch) + 2 }]

# new order: a flop near the scan-in pin first, then leaf by leaf the
# cheapest entry flop, each leaf walked nearest first; the last flop stays,
# so the scan-out path and the synchronizer rule are as stitched
set orders {}
dict for {chain members} $chains {
  array unset ::scan_reorder::cells
  set leaf_flops {}
  foreach inst $members {
    set flop [dict get $flop_ids [$inst getName]]
    dict lappend leaf_flops $::scan_reorder::leaf($flop) $flop
  }
  set last [dict get $flop_ids [[lindex $members end] getName]]
  set last_leaf $::scan_reorder::leaf($last)
  set ::scan_reorder::earliest {}
  dict for {leaf flops} $leaf_flops {
    if { $leaf == $last_leaf } {
      continue
    }
    foreach flop $flops {
      set ::scan_reorder::earliest [expr { $::scan_reorder::earliest == "" ? $::scan_reorder::late($flop) : min($::scan_reorder::earliest, $::scan_reorder::late($flop)) }]
      lappend ::scan_reorder::cells([expr { int($::scan_reorder::x($flop) / $::scan_reorder::pitch) }],[expr { int($::scan_reorder::y($flop) / $::scan_reorder::pitch) }]) $flop
    }
  }

  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set current ""
  set order {}
  set pending [expr { [dict size $leaf_flops] - 1 }]
  while { $pending > 0 } {
    set entry [::scan_reorder::best $current $px $py]
    set leaf $::scan_reorder::leaf($entry)
    set others [lsearch -all -inline -exact -not [dict get $leaf_flops $leaf] $entry]
    foreach flop [::scan_reorder::walk_leaf $entry $others] {
      lappend order $flop
      set key [expr { int($::scan_reorder::x($flop) / $::scan_reorder::pitch) }],[expr { int($::scan_reorder::y($flop) / $::scan_reorder::pitch) }]
      set ::scan_reorder::cells($key) [lsearch -all -inline -exact -not $::scan_reorder::cells($key) $flop]
    }
    set current [lindex $order end]
    set px $::scan_reorder::x($current)
    set py $::scan_reorder::y($current)
    incr pending -1
  }

  # the last leaf, entered at its flop nearest the current one
  set others [lsearch -all -inline -exact -not [dict get $leaf_flops $last_leaf] $last]
  if { [llength $others] > 0 } {
    set entry [lindex [lsort -real -index 1 [lmap flop $others {
      list $flop [expr { abs($::scan_reorder::x($flop) - $px) + abs($::scan_reorder::y($flop) - $py) }]
    }]] 0 0]
    set others [lsearch -all -inline -exact -not $others $entry]
    lappend order {*}[::scan_reorder::walk_leaf $entry $others]
  }
  lappend order $last
  if { [lsort -integer $order] != [lsort -integer [lmap inst $members { dict get $flop_ids [$inst getName] }]] } {
    error "scan_reorder: chain $chain lost or gained flops in the new order"
  }
  dict set orders $chain $order
}

# links predicted under the repair margin, and scan wire, as stitched and reordered
set summary {}
foreach kind {stitched reordered} {
  set under 0
  set wire 0.0
  dict for {chain members} $chains {
    if { $kind == "stitched" } {
      set order [lmap inst $members { dict get $flop_ids [$inst getName] }]
    } else {
      set order [dict get $orders $chain]
    }
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      if { [::scan_reorder::slack $launch $capture] < $::scan_reorder::margin } {
        incr under
      }
      set wire [expr { $wire + abs($::scan_reorder::x($launch) - $::scan_reorder::x($capture)) + abs($::scan_reorder::y($launch) - $::scan_reorder::y($capture)) }]
    }
  }
  lappend summary [format "%s %d links under %.0f ps, %.0f um" $kind $under $::scan_reorder::margin $wire]
}

# scan_in net to the first flop, QN to SI along the new order
set removed 0
dict for {chain order} $orders {
  set members [dict get $chains $chain]
  set previous [[[lindex $members 0] findITerm SI] getNet]
  set old_nets {}
  foreach inst $members {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  foreach flop $order {
    [$flop_insts($flop) findITerm SI] connect $previous
    set previous [[$flop_insts($flop) findITerm QN] getNet]
  }

  # buffers left driving nothing once their link is gone
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
      set loads 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      if { $loads > 0 || $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
}

# the chains as now wired must follow the new order
dict for {chain order} $orders {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set sinks [::scan_reorder::sinks $net]
    if { [llength $sinks] != 1 || [string match *dbBTerm* [lindex $sinks 0]] || [[lindex $sinks 0] getInst] != $flop_insts($flop) } {
      error "scan_reorder: chain $chain does not reach [$flop_insts($flop) getName] after rewiring"
    }
    set net [[$flop_insts($flop) findITerm QN] getNet]
  }
  set sinks [::scan_reorder::sinks $net]
  if { [llength $sinks] != 1 || ![string match *dbBTerm* [lindex $sinks 0]] || [[lindex $sinks 0] getName] != "scan_out\[$chain\]" } {
    error "scan_reorder: chain $chain does not end on scan_out\[$chain\] after rewiring"
  }
}

# chain order, scan_in side first
set chain_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
set stream [open $chain_file w]
puts $stream "chain\tposition\tinstance\tclock"
dict for {chain order} $orders {
  set position 0
  foreach flop $order {
    puts $stream "$chain\t$position\t[$flop_insts($flop) getName]\t[dict get $chain_roots $chain]"
    incr position
  }
}
close $stream
puts "scan_reorder: [join $summary {; }]; $removed buffers of old links removed"
puts "scan_reorder: order in $chain_file"
