set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster reach and the area share; cell area grows 15 to 20% after this step
# (tree, hold and repair buffers), so 2.5% now keeps 2% at sign-off
set reach 30.0
set area_share 0.025
set grid_pitch [expr { 2.0 * ($reach - 3.0) / sqrt(2.0) }]
set pick_sets 8
set pick_flops 10

# die and the northeast notch
set die [$block getDieArea]
set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set notch_x [expr { $die_x1 - 0.40 * ($die_x1 - $die_x0) }]
set notch_y [expr { $die_y1 - 0.35 * ($die_y1 - $die_y0) }]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    set notch_x [expr { [$box xMin] / double($dbu) }]
    set notch_y [expr { [$box yMin] / double($dbu) }]
  }
}
set points [[$block getDieAreaPolygon] getPoints]
for { set index 0 } { $index < [$points size] } { incr index } {
  set point [$points get $index]
  set x [expr { [$point getX] / double($dbu) }]
  set y [expr { [$point getY] / double($dbu) }]
  if { $x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1 } {
    set notch_x $x
    set notch_y $y
  }
}
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# places a cluster cannot take: macros with their halo, blockages, the notch
set keepouts {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] / double($dbu) - 4.0 }] [expr { [$box yMin] / double($dbu) - 4.0 }] \
      [expr { [$box xMax] / double($dbu) + 4.0 }] [expr { [$box yMax] / double($dbu) + 4.0 }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

proc spare_free { x y keepouts } {
  upvar 1 core_x0 x0 core_y0 y0 core_x1 x1 core_y1 y1 notch_x nx notch_y ny
  if { $x < $x0 + 3 || $x > $x1 - 3 || $y < $y0 + 3 || $y > $y1 - 3 } {
    return 0
  }
  if { $x > $nx - 3 && $y > $ny - 3 } {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
      return 0
    }
  }
  return 1
}

# nearest free point, searched in rings 1 um apart
proc spare_nearest_free { x y keepouts } {
  upvar 1 core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1 notch_x notch_x notch_y notch_y
  for { set radius 0 } { $radius <= 60 } { incr radius } {
    set best {}
    set best_distance 1e9
    for { set dx -$radius } { $dx <= $radius } { incr dx } {
      foreach dy [lsort -unique [list [expr { $radius - abs($dx) }] [expr { abs($dx) - $radius }]]] {
        set px [expr { $x + $dx }]
        set py [expr { $y + $dy }]
        if { [spare_free $px $py $keepouts] } {
          set distance [expr { hypot($dx, $dy) }]
          if { $distance < $best_distance } {
            set best [list $px $py]
            set best_distance $distance
          }
        }
      }
    }
    if { $best != {} } {
      return $best
    }
  }
  error "spares: no free place within 60 um of ($x, $y)"
}

# worst point of the L core on a 2 um sample grid that includes its edges,
# and its distance to the nearest cluster
proc spare_worst_point { centres } {
  upvar 1 core_x0 x0 core_y0 y0 core_x1 x1 core_y1 y1 notch_x nx notch_y ny
  set worst {}
  set worst_distance -1
  set columns [expr { int(ceil(($x1 - $x0) / 2.0)) }]
  set rows [expr { int(ceil(($y1 - $y0) / 2.0)) }]
  for { set column 0 } { $column <= $columns } { incr column } {
    set x [expr { $x0 + $column * ($x1 - $x0) / $columns }]
    for { set row 0 } { $row <= $rows } { incr row } {
      set y [expr { $y0 + $row * ($y1 - $y0) / $rows }]
      if { $x > $nx && $y > $ny } {
        continue
      }
      set nearest 1e9
      foreach centre $centres {
        set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
        if { $distance < $nearest } {
          set nearest $distance
        }
      }
      if { $nearest > $worst_distance } {
        set worst_distance $nearest
        set worst [list $x $y]
      }
    }
  }
  return [list $worst $worst_distance]
}

# standard-cell area before spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst isBlock] || [$master getType] != "CORE" } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

# the priority select's cluster sits beside the ECO hook's pick muxes
set hook_x 0.0
set hook_y 0.0
set hook_count 0
foreach inst [$block getInsts] {
  if { ![string match *hook_pick*mux* [$inst getName]] && ![string match *hook_select_unit* [$inst getName]] } {
    continue
  }
  set location [$inst getLocation]
  set hook_x [expr { $hook_x + [lindex $location 0] / double($dbu) }]
  set hook_y [expr { $hook_y + [lindex $location 1] / double($dbu) }]
  incr hook_count
}
if { $hook_count == 0 } {
  error "spares: no ECO hook cell found (hook_pick and hook_select_unit)"
}
set hook_x [expr { $hook_x / $hook_count }]
set hook_y [expr { $hook_y / $hook_count }]
puts [format "spares: ECO hook, %d cells at (%.1f, %.1f)" $hook_count $hook_x $hook_y]

# grid clusters, moved off macros and out of the notch
set columns [expr { int(ceil(($core_x1 - $core_x0) / $grid_pitch)) }]
set rows [expr { int(ceil(($core_y1 - $core_y0) / $grid_pitch)) }]
set step_x [expr { ($core_x1 - $core_x0) / $columns }]
set step_y [expr { ($core_y1 - $core_y0) / $rows }]
set clusters {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x0 [expr { $core_x0 + $column * $step_x }]
    set y0 [expr { $core_y0 + $row * $step_y }]
    set x [expr { $x0 + $step_x / 2.0 }]
    set y [expr { $y0 + $step_y / 2.0 }]
    if { $x0 >= $notch_x && $y0 >= $notch_y } {
      continue
    }
    lappend clusters [list r${row}c${column} {*}[spare_nearest_free $x $y $keepouts]]
  }
}
lappend clusters [list pick {*}[spare_nearest_free $hook_x $hook_y $keepouts]]

# extra clusters where the moved grid leaves a gap
set extra 0
while { 1 } {
  set centres {}
  foreach cluster $clusters {
    lappend centres [lrange $cluster 1 2]
  }
  lassign [spare_worst_point $centres] worst worst_distance
  if { $worst_distance <= $reach - 3.0 } {
    break
  }
  lappend clusters [list x$extra {*}[spare_nearest_free {*}$worst $keepouts]]
  incr extra
}

# content: sets of one gate of each kind and one flop
set vt [expr { [info exists ::env(PRIMARY_VT_TAG)] ? $::env(PRIMARY_VT_TAG) : "R" }]
set kinds {nand2 NAND2x1 nor2 NOR2x1 inv INVx1 aoi22 AOI22x1 xor2 XOR2x1}
set set_area 0.0
foreach {kind cell} [concat $kinds {flop SDFHx1}] {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if { $master == "NULL" } {
    error "spares: ${cell}_ASAP7_75t_$vt is not loaded"
  }
  set set_area [expr { $set_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set needed [expr { $area_share * $cell_area / (1.0 - $area_share) }]
set grid_count [expr { [llength $clusters] - 1 }]
set grid_sets [expr { int(ceil(($needed / $set_area - $pick_sets) / $grid_count)) }]
if { $grid_sets < 1 } {
  set grid_sets 1
}

# supply of clock, scan enable and scan input; follows port buffers
proc spare_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "spares: port $name is missing or unconnected"
  }
  set net [$bterm getNet]
  while { [llength [$net getITerms]] == 1 } {
    set inst [[lindex [$net getITerms] 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst getFirstOutput] getNet]
  }
  return $net
}
set clock_net [spare_port_net $block clk]
set scan_en_net [spare_port_net $block scan_en]
set si_net [$block findNet scan_si_low]
if { $si_net == "NULL" } {
  error "spares: net scan_si_low is missing; scan_swap.tcl runs first"
}

set tie_load_limit 8
set map {}
set spare_area 0.0
set spare_gates 0
set spare_flops 0
foreach cluster $clusters {
  lassign $cluster cluster_name x y
  set location [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
  set sets [expr { $cluster_name == "pick" ? $pick_sets : $grid_sets }]
  set flops [expr { $cluster_name == "pick" ? $pick_flops : $grid_sets }]
  set members {}
  set ties {tielo {} tiehi {}}
  set tie_loads {tielo 0 tiehi 0}

  foreach {kind cell} $kinds {
    for { set index 0 } { $index < $sets } { incr index } {
      lappend members $kind $cell $index
    }
  }
  for { set index 0 } { $index < $flops } { incr index } {
    lappend members flop SDFHx1 $index
  }

  foreach {kind cell index} $members {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$vt] spare_${cluster_name}_${kind}_$index]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend map $cluster_name $inst

    # nand2 inputs high, every other input low
    set tie [expr { $kind == "nand2" ? "tiehi" : "tielo" }]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { $kind == "flop" } {
        switch $pin {
          CLK { $iterm connect $clock_net; continue }
          SE { $iterm connect $scan_en_net; continue }
          SI { $iterm connect $si_net; continue }
        }
        set tie tielo
      }
      if { [dict get $tie_loads $tie] % $tie_load_limit == 0 } {
        set count [llength [dict get $ties $tie]]
        set tie_cell [expr { $tie == "tielo" ? "TIELOx1" : "TIEHIx1" }]
        set tie_inst [odb::dbInst_create $block [$db findMaster ${tie_cell}_ASAP7_75t_$vt] spare_${cluster_name}_${tie}_$count]
        set tie_net [odb::dbNet_create $block spare_${cluster_name}_[expr { $tie == "tielo" ? "low" : "high" }]_$count]
        [$tie_inst getFirstOutput] connect $tie_net
        $tie_inst setLocation {*}$location
        $tie_inst setPlacementStatus PLACED
        $tie_inst setDoNotTouch 1
        dict lappend ties $tie $tie_net
        lappend map $cluster_name $tie_inst
      }
      $iterm connect [lindex [dict get $ties $tie] end]
      dict incr tie_loads $tie
    }

    # a dont_touch flop stops the clock tree builder
    if { $kind == "flop" } {
      incr spare_flops
    } else {
      $inst setDoNotTouch 1
      incr spare_gates
    }
  }
}

# global_connect leaves dont_touch cells alone, so the spare gates and ties
# take their supplies here
set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
foreach {cluster_name inst} $map {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { $iterm connect $vdd_net }
      GROUND { $iterm connect $vss_net }
    }
  }
  $inst setDoNotTouch $held
}

detailed_placement

# figures after legalization
set centres {}
set cluster_cells {}
foreach {cluster_name inst} $map {
  set box [$inst getBBox]
  dict lappend cluster_cells $cluster_name [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  set master [$inst getMaster]
  set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
dict for {cluster_name points} $cluster_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  lappend centres [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}
lassign [spare_worst_point $centres] worst worst_distance
set share [expr { 100.0 * $spare_area / ($cell_area + $spare_area) }]
set pick_gates [expr { 5 * $pick_sets }]

set map_file [file join $::env(RESULTS_DIR) spare_cells.tsv]
set stream [open $map_file w]
puts $stream "cluster\tinstance\tmaster\tx_um\ty_um"
foreach {cluster_name inst} $map {
  set box [$inst getBBox]
  puts $stream [format "%s\t%s\t%s\t%.3f\t%.3f" $cluster_name [$inst getName] [[$inst getMaster] getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
close $stream

puts [format "spares: %d clusters (%d grid sets each), %d gates, %d flops, %.2f um2 = %.2f%% of %.2f um2 cell area" \
  [llength $clusters] $grid_sets $spare_gates $spare_flops $spare_area $share [expr { $cell_area + $spare_area }]]
puts [format "spares: pick cluster %d gates, %d flops; farthest core point %.1f um from a cluster at (%.1f, %.1f)" \
  $pick_gates $pick_flops $worst_distance {*}$worst]
puts "spares: map in $map_file"
if { $worst_distance > $reach } {
  error [format "spares: core point (%.1f, %.1f) is %.1f um from the nearest cluster" {*}$worst $worst_distance]
}
if { $share < 100.0 * $area_share - 0.01 } {
  error [format "spares: spare area %.2f%% is under %.1f%%" $share [expr { 100.0 * $area_share }]]
}
