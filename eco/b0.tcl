set results $::env(RESULTS_DIR)
set start [clock seconds]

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

# every other net keeps its wires (b0_hold.tcl)
source [file join [file dirname [info script]] b0_hold.tcl]
set def $results/b0_before_route.def
write_def $def
set held [b0_hold $changed_nets [b0_patches $def]]
file delete $def
puts "b0: [llength $held] nets held as special nets"

# access points that the router finds stored stop it while it writes its
# own (a crash in dbITerm::setAccessPoint), so they are cleared; it finds
# them again
foreach inst [$block getInsts] {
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

# global and detailed routing of the changed nets alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_b0_drc.rpt -droute_end_iter 64 -verbose 1

b0_release $held
puts "b0: [llength $held] held nets keep their wires"

# the route must be complete and clean
set report [open $::env(REPORTS_DIR)/5_b0_drc.rpt]
set violations [regexp -all {violation type:} [read $report]]
close $report
if { $violations } {
  error "b0: detailed routing ends with $violations violations ($::env(REPORTS_DIR)/5_b0_drc.rpt)"
}
set unrouted {}
dict for {net unused} $changed_nets {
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

write_db $results/5_route.odb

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
dict for {net unused} $changed_nets {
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
puts $stream ""
puts $stream "held nets: [llength $held], unchanged; detailed routing violations: $violations"
close $stream
puts "b0: done in [expr { [clock seconds] - $start }] s, report in $::env(REPORTS_DIR)/b0_eco.rpt"
