# rails under a strap of the other supply lose their stacks along the
# strap, and an 18 nm rail fed only at its ends drops far too much (a rail
# of 150 um fed at both ends read 190 mV in the static analysis), so a rail
# gets a jumper on M3 at every stack column of its neighbours where it has
# no stack of its own; the stacks pass the strap in between on M2.
# A rail counts as held at a column when one of its own stacks or jumpers
# lies within the V2 clearance of the column's centre line: stacks that a
# macro halo or the core edge cuts short have centres a few nm off their
# neighbours', and in run mask a jumper beside such a stack (or two jumpers
# 20 nm apart on one rail) broke the V2 spacing rule V2.S.1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_pitch [expr { round(0.54 * $dbu) }]
set jumper_width [expr { round(0.018 * $dbu) }]
set landing [expr { round(0.014 * $dbu) }]
# V2 corner spacing (30 nm) and half a cut
set clearance [expr { round(0.040 * $dbu) }]
set m3 [[ord::get_db_tech] findLayer M3]

set rail_via "NULL"
foreach via [$block getVias] {
  if { [$via hasParams] && [[[$via getViaParams] getBottomLayer] getName] == "M2" && [[[$via getViaParams] getTopLayer] getName] == "M3" } {
    set rail_via [odb::dbVia_create $block rail_jumper_via23]
    if { [$via getViaGenerateRule] != "NULL" } {
      $rail_via setViaGenerateRule [$via getViaGenerateRule]
    }
    set params [$via getViaParams]
    $params setNumCutCols 1
    $params setNumCutRows 1
    $rail_via setViaParams $params
    break
  }
}
if { $rail_via == "NULL" } {
  utl::error FLW 940 "rail jumpers: no M2 to M3 supply via to copy"
}

# whether rail y has a stack or jumper whose cuts reach within the clearance
# of column x
proc rail_held { stacks y x clearance } {
  if { ![dict exists $stacks $y] } {
    return 0
  }
  dict for {centre span} [dict get $stacks $y] {
    lassign $span x0 x1
    if { $x >= $x0 - $clearance && $x <= $x1 + $clearance } {
      return 1
    }
  }
  return 0
}

set jumpers 0
set floating_left 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]

  # rails by centre line, and the rails' stacks by centre line
  set rails {}
  set stacks [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via != "NULL" && [$via hasParams] && [[[$via getViaParams] getBottomLayer] getName] == "M2" } {
          dict set stacks [expr { ([$box yMin] + [$box yMax]) / 2 }] [expr { ([$box xMin] + [$box xMax]) / 2 }] [list [$box xMin] [$box xMax]]
        }
      } elseif { [[$box getTechLayer] getName] == "M2" } {
        lappend rails [list [expr { ([$box yMin] + [$box yMax]) / 2 }] [$box xMin] [$box xMax]]
      }
    }
  }

  # a column joined on one rail serves the next rail from then on
  while { 1 } {
    set joined 0
    foreach rail $rails {
      lassign $rail y x0 x1
      foreach neighbour [list [expr { $y - $rail_pitch }] [expr { $y + $rail_pitch }]] {
        if { ![dict exists $stacks $neighbour] } {
          continue
        }
        foreach x [dict keys [dict get $stacks $neighbour]] {
          if { $x < $x0 + $jumper_width || $x > $x1 - $jumper_width } {
            continue
          }
          if { [rail_held $stacks $y $x $clearance] } {
            continue
          }
          set low [expr { min($y, $neighbour) - $landing }]
          set high [expr { max($y, $neighbour) + $landing }]
          odb::dbSBox_create $swire $m3 [expr { $x - $jumper_width / 2 }] $low [expr { $x + $jumper_width / 2 }] $high STRIPE
          odb::dbSBox_create $swire $rail_via $x $y STRIPE
          dict set stacks $y $x [list [expr { $x - $jumper_width / 2 }] [expr { $x + $jumper_width / 2 }]]
          incr joined
          incr jumpers
        }
      }
    }
    if { $joined == 0 } {
      break
    }
  }

  foreach rail $rails {
    lassign $rail y x0 x1
    set held 0
    if { [dict exists $stacks $y] } {
      foreach x [dict keys [dict get $stacks $y]] {
        if { $x >= $x0 && $x <= $x1 } {
          set held 1
          break
        }
      }
    }
    if { !$held } {
      incr floating_left
    }
  }
}
utl::info FLW 941 "rail jumpers: $jumpers added on M3, $floating_left rails still without a stack"
if { $floating_left > 0 } {
  utl::error FLW 942 "$floating_left supply rails have no stack and no jumper"
}
