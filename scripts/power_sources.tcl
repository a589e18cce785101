# feed points for the static drop analysis: one bump a rail every 50 um,
# VSS offset by half a pitch, each a 16 um pad that feeds every M9 strap of
# its net beneath it (the nearest one if none is); prints the two source lines of the [power] table of
# signoff/dma_translator.toml, which must be pasted there whenever the
# outline or the grid changes (scripts/check_floorplan.tcl compares them)
# usage: ODB=... openroad -no_init -exit scripts/power_sources.tcl
# sourced with ::power_sources_procs_only set, it defines the procedures only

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

# the source lines, one for each net, as they stand in the TOML file
proc power_source_lines { block } {
  set dbu [$block getDbUnitsPerMicron]
  set pitch 50.0
  set pad [expr { round(16.0 * $dbu) }]
  set die [$block getDieArea]
  # notch from the floorplan's blockages on M9
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == "M9" } {
      lappend notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lines {}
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
        # every strap of the net under the bump's pad, else the nearest
        set under {}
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
          if { abs($sx - $px) <= $pad / 2 && abs($sy - $py) <= $pad / 2 } {
            lappend under [list $sx $sy]
          }
          if { $best == "" || $distance < [lindex $best 0] } {
            set best [list $distance $sx $sy]
          }
        }
        if { [llength $under] == 0 } {
          set under [list [lrange $best 1 2]]
        }
        foreach point [lsort -unique $under] {
          lappend points [format {["M9", %.3f, %.3f]} [expr { [lindex $point 0] / double($dbu) }] [expr { [lindex $point 1] / double($dbu) }]]
        }
      }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
  }
  return $lines
}

if { ![info exists ::power_sources_procs_only] } {
  read_db $::env(ODB)
  foreach line [power_source_lines [ord::get_db_block]] {
    puts $line
  }
}
