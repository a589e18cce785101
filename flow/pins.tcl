set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x1 [expr { [$die xMax] / double($dbu) }]
set ::die_y1 [expr { [$die yMax] / double($dbu) }]
set ::notch_x [expr { $::notch_x_dbu / double($dbu) }]
set ::notch_y [expr { $::notch_y_dbu / double($dbu) }]
set ::pin_length 0.2

# ports in bit order, found by name
proc ports_matching { block patterns } {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0 } {
        lappend found [$bterm getName]
      }
    }
    if { $found == {} && [lsearch -glob $names $pattern] < 0 } {
      utl::error FLW 902 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# nearest track of a layer
proc on_track { layer position } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [[[[ord::get_db] getTech] findLayer $layer] getDirection] == "HORIZONTAL" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr { round($position * $dbu) }]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [expr { $best / double($dbu) }]
}

# spreads pins evenly along an edge; the pins are FIRM, so the flow's own pin
# placer leaves them where they are between two coordinates, alternating over
# the given layers; edge is west, east, south or the notch's west and south
# edges, where the pins stand just outside the notch
proc spread_pins { names layers edge from to } {
  set count [llength $names]
  set step [expr { ($to - $from) / double($count) }]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set width [expr { [[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0 }]
    set along [on_track $layer [expr { $from + ($index + 0.5) * $step }]]
    switch $edge {
      west { set location [list [expr { $::pin_length / 2 }] $along]; set size [list $::pin_length $width] }
      east { set location [list [expr { $::die_x1 - $::pin_length / 2 }] $along]; set size [list $::pin_length $width] }
      south { set location [list $along [expr { $::pin_length / 2 }]]; set size [list $width $::pin_length] }
      notch_west { set location [list [expr { $::notch_x - $::pin_length / 2 }] $along]; set size [list $::pin_length $width] }
      notch_south { set location [list $along [expr { $::notch_y - $::pin_length / 2 }]]; set size [list $width $::pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# controllers on the west edge, controller 0 to the north
set band [expr { $::die_y1 / 4.0 }]
for { set controller 0 } { $controller < 4 } { incr controller } {
  set top [expr { $::die_y1 - $controller * $band }]
  set names [ports_matching $block [list xhc${controller}_req_valid xhc${controller}_req_ready xhc${controller}_req_data*]]
  spread_pins $names {M4 M6} west [expr { $top - $band + 2 }] [expr { $top - 2 }]
}

# axi read and write addresses on the east edge below the notch, read
# nearer the notch
set axi_middle [expr { $::notch_y / 2.0 }]
spread_pins [ports_matching $block {axi_arvalid axi_arready axi_ar*}] {M4 M6} east [expr { $axi_middle + 1 }] [expr { $::notch_y - 2 }]
spread_pins [ports_matching $block {axi_awvalid axi_awready axi_aw*}] {M4 M6} east 2 [expr { $axi_middle - 1 }]

# iommu ports on the notch's inner edges; the west edge is short below the
# north cache group, so it takes the invalidation acknowledgement only
spread_pins [ports_matching $block {iommu_invalidate_done iommu_invalidate_tag*}] {M4 M6} notch_west [expr { $::notch_y + 0.5 }] [expr { $::notch_y + 4.5 }]
set iommu_names [ports_matching $block {iommu_req_valid iommu_req_ready iommu_req_data* iommu_cpl_valid iommu_cpl_ready iommu_cpl_data*}]
spread_pins $iommu_names {M5 M7} notch_south [expr { $::notch_x + 1 }] [expr { $::die_x1 - 1 }]

# clocks, resets, ring and scan on the south edge; clk a third of the way
# along, near the centre of its sinks
set clock_x [expr { $::die_x1 / 3.0 }]
spread_pins {rst_n clk cfg_clk cfg_rst_n} {M5} south [expr { $clock_x - 1.0 }] [expr { $clock_x + 1.0 }]
spread_pins [ports_matching $block {scan_en test_mode scan_in* scan_out*}] {M5 M7} south [expr { $clock_x - 20 }] [expr { $clock_x - 4 }]
spread_pins [ports_matching $block {cfg_in_valid cfg_in_data* cfg_out_valid cfg_out_data*}] {M5 M7} south [expr { $clock_x + 4 }] [expr { $clock_x + 34 }]
