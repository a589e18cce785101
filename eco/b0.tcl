set results $::env(RESULTS_DIR)
set start [clock seconds]
set b0_script [file normalize [info script]]

# Some nets are routed with every other net held (b0_hold.tcl). Access
# points that the router finds stored stop it while it writes its own (a
# crash in dbITerm::setAccessPoint), so they are cleared, and it finds them
# again.
proc b0_route { routed report } {
  set def $::env(RESULTS_DIR)/b0_before_route.def
  write_def $def
  set held [b0_hold $routed [b0_patches $def]]
  file delete $def
  puts "b0: [llength $held] nets held as special nets"

  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        foreach pin [$mterm getMPins] {
          for { set index 0 } { $index < [llength [$pin getPinAccess]] } { incr index } {
            $pin clearPinAccess $index
          }
        }
      }
    }
  }

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion -verbose
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1

  b0_release $held
  puts "b0: [llength $held] held nets keep their wires"
  set stream [open $report]
  set violations [regexp -all {violation type:} [read $stream]]
  close $stream
  return $violations
}

proc b0_complete { nets } {
  set unrouted {}
  foreach net $nets {
    if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] } {
    error "b0: changed nets left without wires: $unrouted"
  }
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_b0_antennas.log]
  if { $antenna_nets } {
    error "b0: $antenna_nets nets break the antenna rules ($::env(REPORTS_DIR)/5_b0_antennas.log)"
  }
}

# The router keeps no corner spacing to the held special wires, and left
# convex corners closer than the 0.02 um of the M2 and M3 rule. The rules are
# therefore checked around the changed nets once every net is regular
# again, and each changed net named in a marker is routed again together
# with the marker's other net when that is a signal net, so that the router
# sees both as regular nets and keeps the rule between them; the other
# net's connections are unchanged and only its metal moves. A clock or
# supply net in a marker keeps its wires and gets a blockage at the marker
# instead, which is removed afterwards. In run hooks blockages alone left 2
# of 8 markers at pin access points, and routing the neighbours too left
# none after two rounds on that database. A net routed again this way joins the
# changed nets for the checks that follow. A round that the router cannot
# close is dropped, and its nets are left out of the next.
# Markers that remain are listed in the report. Each check and each round
# runs on 5_route.odb in a session of its own, because the router keeps its
# own copy of a design that it has routed: a check in that session finds
# none of the markers, and a second routing there writes the held nets of
# the first back as they were routed.
proc b0_session { mode } {
  set ::env(B0_SESSION) $mode
  set executable [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  set log $::env(REPORTS_DIR)/5_b0_$mode.log
  if { [catch { exec $executable -no_init -no_splash -exit -threads [ord::thread_count] $::b0_script >& $log }] } {
    error "b0: the $mode session stopped ($log)"
  }
  unset ::env(B0_SESSION)
}

if { [info exists ::env(B0_SESSION)] } {
  read_db $results/5_route.odb
  source [file join [file dirname $b0_script] b0_hold.tcl]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $results/b0_changed_nets.txt]
  set nets [lmap name [split [string trim [read $stream]] \n] { $block findNet $name }]
  close $stream

  if { $::env(B0_SESSION) eq "check" } {
    set stream [open $results/b0_markers.txt w]
    puts $stream [join [b0_markers $nets $::env(REPORTS_DIR)/5_b0_markers.rpt] \n]
    close $stream
    set stream [open $results/b0_lengths.txt w]
    foreach net $nets {
      set length 0
      if { [$net getWire] != "NULL" } {
        foreach shape [b0_wire_shapes [$net getWire]] {
          if { [lindex $shape 0] eq "layer" } {
            lassign $shape kind layer x0 y0 x1 y1
            incr length [expr { abs(($x1 - $x0) - ($y1 - $y0)) }]
          }
        }
      }
      puts $stream [format "%8.1f  %s" [expr { $length / double($dbu) }] [$net getName]]
    }
    close $stream
    exit
  }

  set stream [open $results/b0_markers.txt]
  set markers [split [string trim [read $stream]] \n]
  close $stream
  # The blockage covers the shapes of the other net within 0.03 um of the
  # marker and 0.003 um beyond, so a new shape keeps the corner spacing to
  # them while the changed net's own pin stays reachable.
  set tech [[ord::get_db] getTech]
  set reach [expr { $dbu * 3 / 100 }]
  set margin [expr { $dbu * 3 / 1000 }]
  set names [lmap net $nets { string map {\\ {}} [$net getName] }]
  set blockages {}
  set rerouted {}
  set neighbours {}
  set gaps {}
  foreach marker $markers {
    lassign $marker type layer box sources
    lassign $box x0 y0 x1 y1
    set layer [$tech findLayer $layer]
    # a marker within one net gets a blockage over its gap, so that the
    # net's new route leaves no notch there
    if { [llength $sources] == 1 && ![dict exists $gaps [list $layer $box]] } {
      dict set gaps [list $layer $box] 1
      lappend blockages [odb::dbObstruction_create $block $layer [expr { $x0 - $margin }] [expr { $y0 - $margin }] \
                           [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
    }
    foreach name $sources {
      set index [lsearch -exact $names $name]
      if { $index >= 0 } {
        dict set rerouted [lindex $nets $index] 1
        continue
      }
      set other [$block findNet $name]
      if { $other == "NULL" } {
        set other [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if { $other == "NULL" || [$other getWire] == "NULL" } {
        continue
      }
      if { [$other getSigType] eq "SIGNAL" && ![$other isSpecial] } {
        dict set rerouted $other 1
        dict set neighbours $other 1
        continue
      }
      foreach rect [b0_layer_rects [$other getWire] $layer] {
        lassign $rect left bottom right top
        set left [expr { max($left, $x0 - $reach) }]
        set bottom [expr { max($bottom, $y0 - $reach) }]
        set right [expr { min($right, $x1 + $reach) }]
        set top [expr { min($top, $y1 + $reach) }]
        if { $left <= $right && $bottom <= $top } {
          lappend blockages [odb::dbObstruction_create $block $layer [expr { $left - $margin }] [expr { $bottom - $margin }] \
                               [expr { $right + $margin }] [expr { $top + $margin }]]
        }
      }
    }
  }
  dict for {net unused} $rerouted {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  puts "b0: [dict size $rerouted] nets to route again: [lsort [lmap net [dict keys $rerouted] {$net getName}]]"
  set report $::env(REPORTS_DIR)/5_b0_drc_$::env(B0_ROUND).rpt
  set violations [b0_route $rerouted $report]
  if { $violations } {
    set stream [open $report]
    set stuck [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    set stream [open $results/b0_round.txt w]
    puts $stream [lmap name $stuck { string map {\\ {}} [string range $name 4 end] }]
    close $stream
    puts "b0: round $::env(B0_ROUND) discarded, $violations violations ($report)"
    exit
  }
  set stream [open $results/b0_round.txt w]
  close $stream
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  b0_complete [concat $nets [dict keys $neighbours]]
  set stream [open $results/b0_neighbours.txt w]
  puts $stream [join [lmap net [dict keys $neighbours] { $net getName }] \n]
  close $stream
  write_db $results/5_route.odb
  exit
}

# A0's final database and constraints, copied; the copy of the SDC is the
# one that the final stage reads
foreach {from to} {6_final.odb a0_final.odb 6_final.sdc 5_route.sdc spare_cells.tsv spare_cells.tsv} {
  file copy -force $::env(A0_RESULTS)/$from $results/$to
}
read_db $results/a0_final.odb
set ::b0_spare_map $results/spare_cells.tsv
source [file join [file dirname [info script]] b0_change.tcl]

# a changed net loses its wires; its pins are routed again as a whole
dict for {net unused} $changed_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
puts "b0: [dict size $changed_nets] nets to route: [lsort [lmap net [dict keys $changed_nets] {$net getName}]]"

# global and detailed routing of the changed nets alone
source [file join [file dirname [info script]] b0_hold.tcl]
set violations [b0_route $changed_nets $::env(REPORTS_DIR)/5_b0_drc.rpt]
if { $violations } {
  error "b0: detailed routing ends with $violations violations ($::env(REPORTS_DIR)/5_b0_drc.rpt)"
}
b0_complete [dict keys $changed_nets]
write_db $results/5_route.odb

# rule check and repair rounds, each in a session of its own
set stream [open $results/b0_changed_nets.txt w]
puts $stream [join [lmap net [dict keys $changed_nets] { $net getName }] \n]
close $stream
proc b0_check {} {
  b0_session check
  set stream [open $::results/b0_markers.txt]
  set markers [split [string trim [read $stream]] \n]
  close $stream
  return $markers
}
set changed_names [lmap net [dict keys $changed_nets] { string map {\\ {}} [$net getName] }]
set found [b0_check]
set first_markers [llength $found]
set stuck {}
set neighbour_names {}
for { set round 1 } { $round <= 6 } { incr round } {
  set markers [lmap marker $found { expr { [llength [lmap name [lindex $marker 3] { expr { $name in $changed_names && $name ni $stuck ? 1 : [continue] } }]] ? $marker : [continue] } }]
  if { ![llength $markers] } {
    break
  }
  puts "b0: round $round, [llength $markers] rule markers near the changed nets: [lmap marker $markers { lreplace $marker 2 2 }]"
  set stream [open $results/b0_markers.txt w]
  puts $stream [join $markers \n]
  close $stream
  set ::env(B0_ROUND) $round
  file delete $results/b0_neighbours.txt
  b0_session repair
  set stream [open $results/b0_round.txt]
  lappend stuck {*}[string trim [read $stream]]
  close $stream
  # held nets that the round routed again are checked from now on
  if { [file exists $results/b0_neighbours.txt] } {
    set stream [open $results/b0_neighbours.txt]
    foreach name [split [string trim [read $stream]] \n] {
      if { $name ne "" && [string map {\\ {}} $name] ni $changed_names } {
        lappend changed_names [string map {\\ {}} $name]
        lappend neighbour_names $name
        set stream_nets [open $results/b0_changed_nets.txt a]
        puts $stream_nets $name
        close $stream_nets
      }
    }
    close $stream
  }
  set found [b0_check]
}
puts "b0: [llength $found] rule markers left near the changed nets ($::env(REPORTS_DIR)/5_b0_markers.rpt)"

# report: spares used and each new connection's length
set stream [open $::env(REPORTS_DIR)/b0_eco.rpt w]
puts $stream "spare cells used: $gate_count gates of $gate_limit, $flop_count flops of $flop_limit"
puts $stream [format "%-24s %-22s %-8s %8s %8s" instance cell cluster x_um y_um]
foreach inst [concat $used_gates $used_flops] {
  puts $stream [format "%-24s %-22s %-8s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [b0_cluster $inst] {*}[b0_location $inst]]
}
puts $stream ""
puts $stream "new connections: distance to the nearest other pin of the net (um, x plus y)"
foreach entry [lsort -real -decreasing -index 0 [b0_connection_lengths]] {
  puts $stream [format "%8.1f  %-36s %s" {*}$entry]
}
puts $stream ""
puts $stream "changed nets: routed length (um, segments between their end points)"
set lengths [open $results/b0_lengths.txt]
puts -nonewline $stream [read $lengths]
close $lengths
puts $stream ""
if { [llength $neighbour_names] } {
  puts $stream "held nets routed again beside a changed net for the corner spacing (connections unchanged): [lsort $neighbour_names]"
  puts $stream "other held nets unchanged; detailed routing violations: 0"
} else {
  puts $stream "held nets unchanged; detailed routing violations: 0"
}
puts $stream "rule markers near the changed nets: $first_markers after the first route, [llength $found] after the repair rounds"
foreach marker $found {
  puts $stream "  $marker"
}
close $stream
file delete $results/b0_changed_nets.txt $results/b0_markers.txt $results/b0_lengths.txt $results/b0_round.txt $results/b0_neighbours.txt
puts "b0: done in [expr { [clock seconds] - $start }] s, report in $::env(REPORTS_DIR)/b0_eco.rpt"
