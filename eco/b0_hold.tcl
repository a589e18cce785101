# The detailed router rips up and moves every regular net in its windows,
# whatever its wire type or dont_touch mark, and writes every net's wires
# anew. A net that must keep its wires is therefore held for the routing as
# a special net whose shapes are special wires, with its own wire detached
# and its guides set aside; afterwards the wire is attached again and
# compared with what it was.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# segments and vias of a wire
proc b0_wire_shapes { wire } {
  global path_iterator path path_shape
  set shapes {}
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        lappend shapes [list via $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }]]
      } else {
        lappend shapes [list layer [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# a sum over a wire's shapes that their order does not change
proc b0_wire_sum { wire } {
  set sum [$wire length]
  foreach shape [b0_wire_shapes $wire] {
    if { [lindex $shape 0] eq "via" } {
      lassign $shape kind via x y
      set sum [expr { ($sum + 7 * $x + 13 * $y + 17 * [$via getId]) % 1000000007 }]
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      set sum [expr { ($sum + $x0 + 3 * $y0 + 5 * $x1 + 11 * $y1 + 19 * [$layer getNumber]) % 1000000007 }]
    }
  }
  return $sum
}

# Patch rectangles come from a DEF of the database, since odb gives them to
# Tcl without their size; each is listed with its net, whose DEF name is
# its odb name.
proc b0_patches { def } {
  set patches {}
  foreach line [split [exec awk {
    /^NETS/ { inside = 1 }
    /^END NETS/ { inside = 0 }
    inside && /^    - / { net = $2 }
    inside && / RECT / { for (i = 6; i <= NF; i++) if ($i == "RECT") print net, $(i - 5), $(i - 3), $(i - 2), $(i + 2), $(i + 3), $(i + 4), $(i + 5) }
  } $def] \n] {
    if { [regexp {^(\S+) (.*)$} $line -> name patch] } {
      dict lappend patches $name $patch
    }
  }
  return $patches
}

# every signal net but the given ones is held; returns what release needs
proc b0_hold { routed patches } {
  set tech [[ord::get_db] getTech]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [dict exists $routed $net] } {
      continue
    }
    set wire [$net getWire]
    set guides [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }]
    set sum NULL
    if { $wire != "NULL" } {
      set special [odb::dbSWire_create $net ROUTED]
      foreach shape [b0_wire_shapes $wire] {
        if { [lindex $shape 0] eq "via" } {
          lassign $shape kind via x y
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          lassign $shape kind layer x0 y0 x1 y1
          odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
        }
      }
      if { [dict exists $patches [$net getName]] } {
        foreach patch [dict get $patches [$net getName]] {
          lassign $patch layer x y x0 y0 x1 y1
          odb::dbSBox_create $special [$tech findLayer $layer] [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }] NONE
        }
      }
      set sum [b0_wire_sum $wire]
      $wire detach
    }
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $sum $guides]
  }
  return $held
}

# held nets back as they were; stops when a wire differs or the router
# left a wire of its own on a held net
proc b0_release { held } {
  set moved {}
  foreach entry $held {
    lassign $entry net wire sum guides
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if { [$net getWire] != "NULL" } {
      lappend moved [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
    if { $wire != "NULL" } {
      $wire attach $net
      if { [b0_wire_sum $wire] != $sum } {
        lappend moved [$net getName]
      }
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $term
    }
  }
  if { [llength $moved] } {
    error "b0: [llength [lsort -unique $moved]] held nets do not keep their wires: [lrange [lsort -unique $moved] 0 9]"
  }
}

# markers of the router's own rule check in a box 1 um beyond each given
# net's wire, as {type layer {x0 y0 x1 y1} nets} in database units; only a
# marker that names one of the given nets is returned
proc b0_markers { nets report } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names [lmap net $nets { string map {\\ {}} [$net getName] }]
  set markers {}
  foreach net $nets {
    if { [$net getWire] == "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach shape [b0_wire_shapes [$net getWire]] {
      if { [lindex $shape 0] eq "via" } {
        lassign $shape kind via x y
        lappend xs $x
        lappend ys $y
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
      }
    }
    drt::check_drc -box [list [expr { [tcl::mathfunc::min {*}$xs] - $dbu }] [expr { [tcl::mathfunc::min {*}$ys] - $dbu }] \
                           [expr { [tcl::mathfunc::max {*}$xs] + $dbu }] [expr { [tcl::mathfunc::max {*}$ys] + $dbu }]] -output_file $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
      set sources [lmap source [regexp -all -inline {net:\S+} $sources] { string map {\\ {}} [string range $source 4 end] }]
      if { [llength [lmap source $sources { expr { $source in $names ? 1 : [continue] } }]] == 0 } {
        continue
      }
      set marker [list $type $layer [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }] $sources]
      if { $marker ni $markers } {
        lappend markers $marker
      }
    }
  }
  return $markers
}

# rectangles of a wire on one layer, via enclosures included
proc b0_layer_rects { wire layer } {
  set rects {}
  foreach shape [b0_wire_shapes $wire] {
    if { [lindex $shape 0] eq "via" } {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        if { [$box getTechLayer] == $layer } {
          lappend rects [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
        }
      }
    } else {
      lassign $shape kind shape_layer x0 y0 x1 y1
      if { $shape_layer == $layer } {
        lappend rects [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $rects
}
