# feed points for the static drop analysis: one bump a rail every 50 um,
# VSS offset by half a pitch, each snapped onto the nearest M9 strap of its
# net; prints the [power] table of signoff/dma_translator.toml
# usage: ODB=... openroad -no_init -exit scripts/power_sources.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 50.0
set die [$block getDieArea]

# notch from the floorplan's blockages on M9
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M9" } {
    lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc strap_boxes { block name } {
  set boxes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc inside { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

foreach {net offset} {VDD 0.25 VSS 0.75} {
  set straps [strap_boxes $block $net]
  if { [llength $straps] == 0 } {
    error "power_sources: $net has no M9 straps"
  }
  set points {}
  for { set y [expr { $offset * $pitch }] } { $y * $dbu < [$die yMax] } { set y [expr { $y + $pitch }] } {
    for { set x [expr { $offset * $pitch }] } { $x * $dbu < [$die xMax] } { set x [expr { $x + $pitch }] } {
      set px [expr { round($x * $dbu) }]
      set py [expr { round($y * $dbu) }]
      if { [inside $px $py $notch] } {
        continue
      }
      # nearest strap centre line
      set best ""
      foreach box $straps {
        lassign $box x0 y0 x1 y1
        if { $x1 - $x0 < $y1 - $y0 } {
          set sx [expr { ($x0 + $x1) / 2 }]
          set sy [expr { min(max($py, $y0), $y1) }]
        } else {
          set sx [expr { min(max($px, $x0), $x1) }]
          set sy [expr { ($y0 + $y1) / 2 }]
        }
        set distance [expr { abs($sx - $px) + abs($sy - $py) }]
        if { $best == "" || $distance < [lindex $best 0] } {
          set best [list $distance $sx $sy]
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} [expr { [lindex $best 1] / double($dbu) }] [expr { [lindex $best 2] / double($dbu) }]]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
