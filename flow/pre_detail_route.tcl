# the rails reach the M9 straps through via stacks as wide as the strap, so
# every strap column was closed to M3, M5 and M7 wires over cells; routing
# left about 6,600 shorts and spacing misses against those landings, and
# they do not converge; the stacks between M2 and M8 keep two columns of
# cuts, the fewest whose landings meet the minimum area on M3 and M4, which
# carry a rail's few microamperes at a small fraction of the drop
set block [ord::get_db_block]
set columns 2
set narrow_vias {}
set replaced 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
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
puts "pre_detail_route: $replaced supply vias narrowed to $columns columns of cuts ([dict size $narrow_vias] via kinds)"

# a rail's stack whose M8 landing falls on the other supply's M8 strap
# shorts the supplies (pdngen left 1,020 on the trial outline, one at each
# crossing of a strap pair); such a stack is taken out whole
proc pre_detail_route_boxes { net layer } {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer } {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set removed_stacks 0
foreach {name other} {VDD VSS VSS VDD} {
  set straps [pre_detail_route_boxes [$block findNet $other] M8]
  set centers {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] == "NULL" || ![[$box getBlockVia] hasParams] } {
        continue
      }
      if { [[[[$box getBlockVia] getViaParams] getTopLayer] getName] != "M8" } {
        continue
      }
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
          lappend centers [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
          break
        }
      }
    }
  }
  foreach center $centers {
    lassign $center x y
    foreach swire [[$block findNet $name] getSWires] {
      set doomed {}
      foreach box [$swire getWires] {
        if { [$box isVia] && ([$box xMin] + [$box xMax]) / 2 == $x && ([$box yMin] + [$box yMax]) / 2 == $y } {
          lappend doomed $box
        }
      }
      foreach box $doomed {
        odb::dbSBox_destroy $box
      }
    }
    incr removed_stacks
  }
}
puts "pre_detail_route: $removed_stacks supply stacks removed where they met the other supply's M8 strap"
