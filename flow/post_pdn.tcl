# pdngen builds the rails' stacks to M9 without looking at the M8 mesh, which
# is a grid of its own: a stack under the other supply's strap shorts the
# supplies, one beside a strap breaks M8 spacing, and one inside its own
# strap doubles the strap's V8 array into merged cuts; partial stacks at row
# ends leave M5 landings of a width the deck forbids; all of these are taken
# out before anything is placed, since each rail keeps a stack at every
# other strap column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_height [expr { round(0.4 * $dbu) }]
set clearance [expr { round(0.06 * $dbu) }]

# M8 straps of both supplies
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M8" && [$box getDY] >= $strap_height } {
        lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# stack pieces by centre; rails, straps and the mesh's own arrays are not
# stack pieces
proc post_pdn_is_piece { box strap_height } {
  if { [$box isVia] } {
    set via [$box getBlockVia]
    if { $via == "NULL" || ![$via hasParams] } {
      return 0
    }
    set params [$via getViaParams]
    set bottom [[$params getBottomLayer] getName]
    return [expr { $bottom != "M1" && !($bottom == "M8" && [$params getNumCutRows] > 1) }]
  }
  set layer [[$box getTechLayer] getName]
  return [expr { $layer in {M3 M4 M5 M6 M7 M8} && [$box getDY] < $strap_height }]
}

set removed_stacks 0
set removed_tops 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pieces [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [post_pdn_is_piece $box $strap_height] } {
        dict lappend pieces [list [expr { [$box xMin] + [$box xMax] }] [expr { [$box yMin] + [$box yMax] }]] $box
      }
    }
  }

  dict for {center boxes} $pieces {
    set top {}
    set pad {}
    set odd_m5 0
    foreach box $boxes {
      if { [$box isVia] } {
        if { [[[[$box getBlockVia] getViaParams] getTopLayer] getName] == "M9" } {
          set top $box
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer == "M8" } {
        set pad $box
      }
      set width_nm [expr { round([$box getDX] * 1000.0 / $dbu) }]
      if { $layer == "M5" && $width_nm <= 480 && $width_nm % 48 == 0 } {
        set odd_m5 1
      }
    }
    if { $top == "" } {
      continue
    }
    if { $pad == "" } {
      set pad $top
    }

    # action: keep, drop the top via and pad, or drop the whole stack
    set action [expr { $odd_m5 ? "stack" : "keep" }]
    foreach strap $straps {
      lassign $strap owner x0 y0 x1 y1
      if { [$pad xMin] >= $x1 + $clearance || [$pad xMax] <= $x0 - $clearance || [$pad yMin] >= $y1 + $clearance || [$pad yMax] <= $y0 - $clearance } {
        continue
      }
      set inside [expr { [$pad xMin] >= $x0 && [$pad xMax] <= $x1 && [$pad yMin] >= $y0 && [$pad yMax] <= $y1 }]
      if { $owner == $name && $inside } {
        if { $action == "keep" } {
          set action "top"
        }
      } else {
        set action "stack"
        break
      }
    }

    if { $action == "stack" } {
      foreach box $boxes {
        odb::dbSBox_destroy $box
      }
      incr removed_stacks
    } elseif { $action == "top" } {
      odb::dbSBox_destroy $top
      if { $pad != $top } {
        odb::dbSBox_destroy $pad
      }
      incr removed_tops
    }
  }
}
utl::info FLW 930 "supply stacks: $removed_stacks removed against M8 straps or with M5 landings the deck forbids, $removed_tops ended at their own M8 strap"

# the stacks between M2 and M8 are as wide as the M9 strap, so every strap
# column was closed to M3, M5 and M7 wires over cells, and detailed routing
# left about 6,600 shorts and spacing misses against those landings; two
# columns of cuts are the fewest whose landings meet the minimum area on M3
# and M4, and they carry a rail's few microamperes at a small fraction of
# the drop
set columns 2
set narrow_vias {}
set replaced 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" || ![$via hasParams] } {
        continue
      }
      set params [$via getViaParams]
      set top [[$params getTopLayer] getName]
      if { [$params getNumCutCols] <= $columns || [$params getNumCutRows] != 1 || $top ni {M3 M4 M5 M7 M8} } {
        continue
      }
      lappend boxes $box
    }
    foreach box $boxes {
      set via [$box getBlockVia]
      set narrow_name "[$via getName]_narrow"
      if { ![dict exists $narrow_vias $narrow_name] } {
        set narrow [odb::dbVia_create $block $narrow_name]
        if { [$via getViaGenerateRule] != "NULL" } {
          $narrow setViaGenerateRule [$via getViaGenerateRule]
        }
        set params [$via getViaParams]
        $params setNumCutCols $columns
        $narrow setViaParams $params
        dict set narrow_vias $narrow_name $narrow
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $narrow_vias $narrow_name] $x $y $type
      incr replaced
    }
  }
}
utl::info FLW 931 "supply stacks: $replaced vias narrowed to $columns columns of cuts ([dict size $narrow_vias] via kinds)"
