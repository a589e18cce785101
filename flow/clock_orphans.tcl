# sinks that the tree builder left off the tree: with the clock gates as the
# macro tree's sinks, one run's builder counted 1,469 sinks and connected
# 1,468, which left a gate copy's CLK pin unconnected and its registers
# unclocked. Each such pin joins the leaf net of the nearest sink of its
# port net that the builder did connect.
set orphans 0
set connected {}
foreach entry $::clock_sink_pins {
  lassign $entry iterm name
  set net [$iterm getNet]
  if { $net != "NULL" } {
    dict lappend connected $name $iterm
  }
}
foreach entry $::clock_sink_pins {
  lassign $entry iterm name
  if { [$iterm getNet] != "NULL" } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach other [dict get $connected $name] {
    set net [$other getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [$other getAvgXY] found other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "clock_orphans: no leaf of $name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  incr orphans
  puts "clock_orphans: [[$iterm getInst] getName] joins [$best getName], [format %.1f [expr { $best_distance / double([[ord::get_db_block] getDbUnitsPerMicron]) }]] um away"
}
puts "clock_orphans: $orphans sinks left off the tree connected"
