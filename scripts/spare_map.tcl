set a0_odb $::env(A0_ODB)
set b0_odb [expr { [info exists ::env(B0_ODB)] ? $::env(B0_ODB) : "" }]
set results [expr { [info exists ::env(RESULTS)] ? $::env(RESULTS) : [file dirname $a0_odb] }]
set map_file $::env(MAP)
set outline_file [file rootname $map_file]_outline.tsv

foreach path [list $a0_odb $results/spare_cells.tsv $results/scan_chains.tsv] {
  if { ![file exists $path] } {
    error "spare map: $path not found"
  }
}
read_db $a0_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# B0 in a database of its own, beside A0
set b0_block NULL
if { $b0_odb != "" && [file exists $b0_odb] } {
  set b0_db [odb::dbDatabase_create]
  odb::read_db $b0_db $b0_odb
  set b0_block [[$b0_db getChip] getBlock]
}

# spare cells as spares.tcl listed them, and every spare_ instance of A0
set spares {}
set faults {}
set stream [open $results/spare_cells.tsv]
gets $stream
while { [gets $stream line] >= 0 } {
  lassign [split $line "\t"] cluster name
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    lappend faults "$name listed but not in A0"
  } else {
    dict set spares $name $cluster
  }
}
close $stream
if { [dict size $spares] == 0 } {
  lappend faults "no spare cell of $results/spare_cells.tsv in A0"
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![dict exists $spares [$inst getName]] } {
    lappend faults "[$inst getName] in A0 but not listed"
  }
}

set chains {}
set stream [open $results/scan_chains.tsv]
gets $stream
while { [gets $stream line] >= 0 } {
  lassign [split $line "\t"] chain position name
  dict set chains $name [list $chain $position]
}
close $stream

proc tie_net { net } {
  if { $net == "NULL" } {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr { $driver != "NULL" && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]] }]
}

proc net_pins { net } {
  if { $net == "NULL" } {
    return {}
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return $pins
}

proc net_name { net } {
  return [expr { $net == "NULL" ? "-" : [$net getName] }]
}

proc net_driver { net } {
  if { $net == "NULL" } {
    return -
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    return [[$driver getInst] getName]/[[$driver getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  return -
}

# a spare is used in B0 when one of its signal pins leaves what A0 gave the
# cluster: an input driven by neither a tie cell nor its A0 driver (the
# flops keep their clock leaf, scan enable and scan input), or an output
# whose net reaches a pin or port that it did not reach in A0. Drivers are
# compared, not net names, because B0 may move a chain link to another net.
set rows {}
set used_gates 0
set used_flops 0
set counts {gate 0 flop 0 tie 0}
set cluster_names {}
dict for {name cluster} $spares {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set box [$inst getBBox]
  dict set cluster_names $cluster 1
  switch -glob [$master getType] {
    CORE_TIE* { set kind tie }
    default { set kind [expr { [$inst findITerm SI] != "NULL" ? "flop" : "gate" }] }
  }
  dict incr counts $kind

  set leaf -
  set chain -
  set position -
  if { $kind == "flop" } {
    set clock [[$inst findITerm CLK] getNet]
    if { $clock != "NULL" && [$clock getFirstOutput] != "NULL" } {
      set leaf [[[$clock getFirstOutput] getInst] getName]
    } elseif { $clock != "NULL" } {
      foreach bterm [$clock getBTerms] {
        set leaf "port [$bterm getName]"
      }
    }
    if { [dict exists $chains $name] } {
      lassign [dict get $chains $name] chain position
    } else {
      lappend faults "$name is on no scan chain of scan_chains.tsv"
    }
  }

  set b0_state -
  set b0_pins {}
  if { $b0_block != "NULL" } {
    set b0_inst [$b0_block findInst $name]
    if { $b0_inst == "NULL" } {
      lappend faults "$name is not in B0"
      continue
    }
    if { [[$b0_inst getMaster] getName] != [$master getName] } {
      lappend faults "$name is [[$b0_inst getMaster] getName] in B0, [$master getName] in A0"
    }
    if { [$b0_inst getLocation] != [$inst getLocation] || [$b0_inst getOrient] != [$inst getOrient] } {
      lappend faults "$name moved in B0"
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] != "SIGNAL" && [$iterm getSigType] != "CLOCK" } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set a0_net [$iterm getNet]
      set b0_net [[$b0_inst findITerm $pin] getNet]
      if { [$iterm isOutputSignal] } {
        set a0_loads [net_pins $a0_net]
        set added {}
        foreach load [net_pins $b0_net] {
          if { $load ni $a0_loads && $load != "$name/$pin" } {
            lappend added $load
          }
        }
        if { [llength $added] > 0 } {
          lappend b0_pins "$pin=[net_name $b0_net]"
        }
      } elseif { ![tie_net $b0_net] && [net_driver $b0_net] != [net_driver $a0_net] } {
        lappend b0_pins "$pin=[net_name $b0_net]"
      }
    }
    set b0_state [expr { [llength $b0_pins] > 0 ? "used" : "unused" }]
    if { $b0_state == "used" && $kind == "gate" } {
      incr used_gates
    } elseif { $b0_state == "used" && $kind == "flop" } {
      incr used_flops
    }
  }

  lappend rows [list $name [$master getName] $kind $cluster \
    [format %.3f [expr { [$box xMin] / double($dbu) }]] [format %.3f [expr { [$box yMin] / double($dbu) }]] \
    $leaf $chain $position $b0_state [expr { [llength $b0_pins] > 0 ? [join $b0_pins ","] : "-" }] \
    [format %.3f [expr { [$box xMax] / double($dbu) }]] [format %.3f [expr { [$box yMax] / double($dbu) }]]]
}

file mkdir [file dirname $map_file]
set stream [open $map_file w]
if { $b0_block == "NULL" } {
  puts $stream "# A0 only ($a0_odb); B0 not built ([expr { $b0_odb == "" ? "no database given" : "$b0_odb not found" }]), so no spare is marked used"
} else {
  puts $stream "# A0 $a0_odb, B0 $b0_odb"
  puts $stream "# b0 is used when an input has a driver other than a tie cell or its A0 driver, or an output reaches a new load"
}
puts $stream [join {instance cell kind cluster x_um y_um clock_leaf scan_chain scan_position b0 b0_pins} "\t"]
foreach row [lsort -index 0 -dictionary $rows] {
  puts $stream [join [lrange $row 0 10] "\t"]
}
close $stream

# die outline, macros, blockages and cell boxes for the picture
set stream [open $outline_file w]
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for { set index 0 } { $index < [$polygon size] } { incr index } {
  set point [$polygon get $index]
  lappend points [format %.3f [expr { [$point getX] / double($dbu) }]] [format %.3f [expr { [$point getY] / double($dbu) }]]
}
puts $stream [join [concat die $points] "\t"]
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    set box [$inst getBBox]
    puts $stream [join [list macro [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]] "\t"]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $stream [join [list blockage [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]] "\t"]
}
foreach row $rows {
  puts $stream [join [list cell [lindex $row 0] {*}[lrange $row 4 5] {*}[lrange $row 11 12]] "\t"]
}
close $stream

puts [format "spare map: %d clusters, %d gates, %d flops, %d ties in A0" [dict size $cluster_names] \
  [dict get $counts gate] [dict get $counts flop] [dict get $counts tie]]
if { $b0_block == "NULL" } {
  puts "spare map: A0 only, B0 not built"
} else {
  puts "spare map: used in B0, gates $used_gates, flops $used_flops"
  foreach row $rows {
    if { [lindex $row 9] == "used" } {
      puts "spare map: [lindex $row 0] ([lindex $row 1], cluster [lindex $row 3]) [lindex $row 10]"
    }
  }
}
puts "spare map: $map_file"
foreach fault [lrange $faults 0 19] {
  puts "spare map: $fault"
}
if { [llength $faults] > 0 } {
  error "spare map: [llength $faults] faults"
}
