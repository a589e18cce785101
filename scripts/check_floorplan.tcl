foreach name {ODB UTILIZATION_BAND} {
  if { ![info exists ::env($name)] } {
    puts "check_floorplan: $name is not set (ODB=placed.odb UTILIZATION_BAND='low high' in percent)"
    exit 2
  }
}
set config_file [expr { [info exists ::env(CONFIG)] ? $::env(CONFIG) : [file normalize [file join [file dirname [info script]] .. flow config.mk]] }]
lassign $::env(UTILIZATION_BAND) utilization_low utilization_high

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set results {}

proc check_result { name passed detail } {
  upvar 1 results results
  lappend results [list $name [expr { $passed ? "pass" : "FAIL" }] $detail]
}

proc um { value } {
  upvar 1 dbu dbu
  return [expr { $value / $dbu }]
}

# flow settings, as plain assignments in config.mk
set settings {}
set stream [open $config_file]
set text [string map {"\\\n" " "} [read $stream]]
close $stream
foreach line [split $text "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*(?:\?=|:=|=)\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  } elseif { [regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*\+=\s*(.*?)\s*$} $line -> name value] } {
    dict append settings $name " $value"
  }
}

proc setting { name } {
  upvar 1 settings settings
  if { ![dict exists $settings $name] } {
    return ""
  }
  return [dict get $settings $name]
}

# outline: the die bounding box and its northeast notch
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set width [expr { $die_x1 - $die_x0 }]
set height [expr { $die_y1 - $die_y0 }]
set notch {}
set polygon [$block getDieAreaPolygon]
if { ![$polygon isRect] } {
  set points [$polygon getPoints]
  for { set index 0 } { $index < [$points size] } { incr index } {
    set x [um [[$points get $index] getX]]
    set y [um [[$points get $index] getY]]
    if { $x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1 } {
      set notch [list $x $y $die_x1 $die_y1]
    }
  }
  set notch_source "die polygon"
} else {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
      set notch [list [um [$box xMin]] [um [$box yMin]] $die_x1 $die_y1]
    }
  }
  set notch_source "placement blockage"
}
if { $notch == {} } {
  check_result outline 0 "no notch: the die is a rectangle without a placement blockage at its northeast corner"
  set notch [list [expr { $die_x1 - 0.40 * $width }] [expr { $die_y1 - 0.35 * $height }] $die_x1 $die_y1]
} else {
  lassign $notch notch_x notch_y
  set notch_width [expr { $die_x1 - $notch_x }]
  set notch_height [expr { $die_y1 - $notch_y }]
  set passed [expr { abs($notch_width - 0.40 * $width) <= 2.0 && abs($notch_height - 0.35 * $height) <= 2.0 }]
  check_result outline $passed [format "die %.1f x %.1f um, notch %.1f x %.1f um (%.1f%% x %.1f%%) from the %s" \
    $width $height $notch_width $notch_height [expr { 100 * $notch_width / $width }] \
    [expr { 100 * $notch_height / $height }] $notch_source]
}
lassign $notch notch_x notch_y

# a rectangular die needs every layer blocked over the notch; the rails of
# the row along the notch's south edge run half inside it, so M1 and M2 may
# start up to half a row higher
if { [$polygon isRect] } {
  set rail_allowance [expr { [um [[[lindex [$block getRows] 0] getSite] getHeight]] / 2 }]
  set missing {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] != "ROUTING" || ![regexp {^M[0-9]$} [$layer getName]] } {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set bottom $notch_y
      if { [$layer getName] in {M1 M2} } {
        set bottom [expr { $notch_y + $rail_allowance + 0.001 }]
      }
      if { [$box getTechLayer] == $layer && [um [$box xMin]] <= $notch_x && [um [$box yMin]] <= $bottom
        && [um [$box xMax]] >= $die_x1 && [um [$box yMax]] >= $die_y1 } {
        set covered 1
      }
    }
    if { !$covered } {
      lappend missing [$layer getName]
    }
  }
  check_result notch_obstructions [expr { [llength $missing] == 0 }] \
    [expr { [llength $missing] ? "no routing obstruction over the notch on $missing" : "every routing layer" }]
}

# utilization over the L-shaped core
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set cut_width [expr { max(0.0, $core_x1 - max($core_x0, $notch_x)) }]
set cut_height [expr { max(0.0, $core_y1 - max($core_y0, $notch_y)) }]
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $cut_width * $cut_height }]
set used_area 0.0
set in_notch {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if { [um [$box xMax]] > $notch_x + 0.001 && [um [$box yMax]] > $notch_y + 0.001 } {
    lappend in_notch [$inst getName]
  }
  if { [$master getType] == "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set used_area [expr { $used_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { 100.0 * $used_area / $core_area }]
check_result utilization [expr { $utilization >= $utilization_low && $utilization <= $utilization_high }] \
  [format "%.1f%% (%.0f of %.0f um2 L core), band %s to %s%%" $utilization $used_area $core_area $utilization_low $utilization_high]
check_result placed [expr { $unplaced == 0 }] "$unplaced instances unplaced"

set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [um [$box xMax]] > $notch_x + 0.001 && [um [$box yMax]] > $notch_y + 0.001 } {
    incr rows_in_notch
  }
}
check_result notch_empty [expr { [llength $in_notch] == 0 && $rows_in_notch == 0 }] \
  "[llength $in_notch] instances and $rows_in_notch rows in the notch [lrange $in_notch 0 4]"

# macros: orientation, keep-out around them, channels between pin edges
set macros {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend macros $inst
  }
}
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set channel [setting MACRO_CHANNEL_WIDTH]
if { $halo_x == "" || $halo_y == "" || $channel == "" } {
  check_result macro_settings 0 "MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y and MACRO_CHANNEL_WIDTH must be set in $config_file"
  set halo_x 0
  set halo_y 0
  set channel 0
}

set turned {}
foreach inst $macros {
  if { [lsearch {R0 R180 MX MY} [$inst getOrient]] < 0 } {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
check_result macro_orientation [expr { [llength $turned] == 0 }] \
  [expr { [llength $turned] ? "turned: $turned" : "[llength $macros] macros in R0, R180, MX or MY" }]

set overlapping {}
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend overlapping "[$first getName] [$second getName]"
    }
  }
}
check_result macro_overlap [expr { [llength $overlapping] == 0 }] \
  [expr { [llength $overlapping] ? "overlapping: [lrange $overlapping 0 3]" : "no two macros overlap" }]

set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] [expr { [um [$box xMin]] - $halo_x + 0.001 }] [expr { [um [$box yMin]] - $halo_y + 0.001 }] \
    [expr { [um [$box xMax]] + $halo_x - 0.001 }] [expr { [um [$box yMax]] + $halo_y - 0.001 }]]
}
set intruders {}
foreach other [$block getInsts] {
  if { [$other isBlock] || ![$other isPlaced] } {
    continue
  }
  set box [$other getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach zone $zones {
    lassign $zone macro zx0 zy0 zx1 zy1
    if { $x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0 } {
      lappend intruders "[$other getName] near $macro"
    }
  }
}
check_result macro_keepout [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells within $halo_x x $halo_y um of a macro [lrange $intruders 0 4]"

# the side of each macro that carries its signal pins
set pin_sides {}
foreach inst $macros {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
  }
  set box [$inst getBBox]
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  set distances [list W [expr { $x - [$box xMin] }] E [expr { [$box xMax] - $x }] \
    S [expr { $y - [$box yMin] }] N [expr { [$box yMax] - $y }]]
  set side W
  foreach {name distance} $distances {
    if { $distance < [dict get $distances $side] } {
      set side $name
    }
  }
  dict set pin_sides [$inst getName] $side
}

set narrow {}
set narrowest 1e9
foreach first $macros {
  foreach second $macros {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
    set overlap_y [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
    set facing {}
    if { $overlap_y > 0 && [$a xMax] <= [$b xMin] } {
      set facing [list [um [expr { [$b xMin] - [$a xMax] }]] E W]
    } elseif { $overlap_y > 0 && [$b xMax] <= [$a xMin] } {
      set facing [list [um [expr { [$a xMin] - [$b xMax] }]] W E]
    } elseif { $overlap_x > 0 && [$a yMax] <= [$b yMin] } {
      set facing [list [um [expr { [$b yMin] - [$a yMax] }]] N S]
    } elseif { $overlap_x > 0 && [$b yMax] <= [$a yMin] } {
      set facing [list [um [expr { [$a yMin] - [$b yMax] }]] S N]
    }
    if { $facing == {} } {
      continue
    }
    lassign $facing gap side_a side_b
    if { [dict get $pin_sides [$first getName]] != $side_a && [dict get $pin_sides [$second getName]] != $side_b } {
      continue
    }
    set narrowest [expr { min($narrowest, $gap) }]
    if { $gap < $channel - 0.001 } {
      lappend narrow [format "%s-%s %.2f um" [$first getName] [$second getName] $gap]
    }
  }
}
check_result macro_channels [expr { [llength $narrow] == 0 }] [expr { [llength $narrow] ? "under $channel um: $narrow" \
  : ($narrowest < 1e9 ? [format "narrowest pin-edge channel %.2f um, limit %s um" $narrowest $channel] : "no macros face a pin edge") }]

# pin sides; controller 0 northmost on the west edge
set tolerance 1.0
set misplaced {}
set controller_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  set west [expr { abs($x - $die_x0) <= $tolerance }]
  set south [expr { abs($y - $die_y0) <= $tolerance }]
  set east_low [expr { abs($x - $die_x1) <= $tolerance && $y <= $notch_y }]
  set inner [expr { (abs($x - $notch_x) <= $tolerance && $y >= $notch_y - $tolerance)
    || (abs($y - $notch_y) <= $tolerance && $x >= $notch_x - $tolerance) }]
  if { [regexp {^xhc([0-3])_} $name -> controller] } {
    set passed $west
    set side "west"
    if { ![dict exists $controller_spans $controller] } {
      dict set controller_spans $controller [list $y $y]
    }
    lassign [dict get $controller_spans $controller] low high
    dict set controller_spans $controller [list [expr { min($low, $y) }] [expr { max($high, $y) }]]
  } elseif { [string match axi_* $name] } {
    set passed $east_low
    set side "east below the notch"
  } elseif { [string match iommu_* $name] } {
    set passed $inner
    set side "the notch's inner edges"
  } elseif { [regexp {^(cfg_|scan_|test_mode$|clk$|rst_n$)} $name] } {
    set passed $south
    set side "south"
  } else {
    set passed 0
    set side "no side rule"
  }
  if { !$passed } {
    lappend misplaced [format "%s at (%.2f, %.2f), wanted %s" $name $x $y $side]
  }
}
for { set controller 0 } { $controller < 3 } { incr controller } {
  set next [expr { $controller + 1 }]
  if { ![dict exists $controller_spans $controller] || ![dict exists $controller_spans $next] } {
    lappend misplaced "controller $controller or $next has no pins"
  } elseif { [lindex [dict get $controller_spans $controller] 0] <= [lindex [dict get $controller_spans $next] 1] } {
    lappend misplaced "controller $controller is not wholly north of controller $next"
  }
}
check_result pin_sides [expr { [llength $misplaced] == 0 }] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# routing layers in the settings, supply straps in the grid
set layer_numbers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  set value [setting $name]
  if { $value != "" } {
    lappend layer_numbers $name $value
  }
}
set bad_layers {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![dict exists $layer_numbers $name] } {
    lappend bad_layers "$name unset"
  }
}
dict for {name value} $layer_numbers {
  if { ![regexp {^M([1-7])$} $value] } {
    lappend bad_layers "$name = $value"
  }
}
check_result routing_layers [expr { [llength $bad_layers] == 0 }] \
  [expr { [llength $bad_layers] ? "outside M1 to M7: $bad_layers" : "signals $layer_numbers" }]

set strap_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [lsearch {STRIPE RING} [$sbox getWireShapeType]] < 0 } {
        continue
      }
      dict incr strap_layers [[$sbox getTechLayer] getName]
    }
  }
}
set stray [dict remove $strap_layers M8 M9]
check_result supply_straps [expr { [dict size $strap_layers] > 0 && [dict size $stray] == 0 }] \
  [expr { [dict size $strap_layers] == 0 ? "no supply straps" : "straps per layer: $strap_layers" }]

# stack landings on M8 against the straps: one that meets a strap shorts the
# supplies or breaks M8 spacing (flow/post_pdn.tcl)
set strap_height [expr { round(0.4 * $dbu) }]
set clearance [expr { round(0.06 * $dbu) }]
set m8_straps {}
set m8_landings {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "M8" } {
        continue
      }
      if { [$sbox getDY] >= $strap_height } {
        lappend m8_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } else {
        lappend m8_landings [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set crowded {}
foreach landing $m8_landings {
  lassign $landing name lx0 ly0 lx1 ly1
  foreach strap $m8_straps {
    lassign $strap x0 y0 x1 y1
    if { $lx0 < $x1 + $clearance && $lx1 > $x0 - $clearance && $ly0 < $y1 + $clearance && $ly1 > $y0 - $clearance } {
      lappend crowded [format "%s %.3f %.3f" $name [um $lx0] [um $ly0]]
      break
    }
  }
}
check_result supply_stacks [expr { [llength $m8_straps] > 0 && [llength $crowded] == 0 }] \
  "[llength $m8_landings] stack landings on M8, [llength $crowded] within [um $clearance] um of a strap [lrange $crowded 0 2]"

# feed points of the static drop analysis: the source lines of the sign-off
# configuration must be those that scripts/power_sources.tcl gives for this
# outline and grid, or the analysis feeds the grid at stale points
set ::power_sources_procs_only 1
source [file join [file dirname [info script]] power_sources.tcl]
set toml_file [expr { [info exists ::env(SIGNOFF_TOML)] ? $::env(SIGNOFF_TOML) : [file normalize [file join [file dirname [info script]] .. signoff dma_translator.toml]] }]
set stream [open $toml_file]
set toml_lines [split [read $stream] "\n"]
close $stream
set stale {}
foreach line [power_source_lines $block] {
  regexp {^(sources\.[A-Z]+) =} $line -> key
  set found [lsearch -inline -glob $toml_lines "$key = *"]
  if { $found != $line } {
    lappend stale $key
  }
}
check_result power_sources [expr { [llength $stale] == 0 }] \
  [expr { [llength $stale] == 0 ? "source lines of [file tail $toml_file] match the grid" : "stale in [file tail $toml_file]: $stale (scripts/power_sources.tcl)" }]

# scan chains from scan_in to scan_out
proc check_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

namespace eval ::check_floorplan {
  variable net_domains {}
}

proc check_net_domains { net } {
  set name [$net getName]
  if { [dict exists $::check_floorplan::net_domains $name] } {
    return [dict get $::check_floorplan::net_domains $name]
  }
  dict set ::check_floorplan::net_domains $name {}
  set domains {}
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" } {
      set clock_pin [$inst findITerm clk]
    }
    if { $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" } {
      set domains [list [check_clock_root [$clock_pin getNet]]]
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          set domains [lsort -unique [concat $domains [check_net_domains [$iterm getNet]]]]
        }
      }
    }
  }
  dict set ::check_floorplan::net_domains $name $domains
  return $domains
}

# scan inputs and scan_out ports reached from a net through buffers and inverters
proc check_scan_sinks { net } {
  set sinks {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDFH* $master_name] } {
        if { [[$iterm getMTerm] getName] == "SI" } {
          lappend sinks $iterm
        }
      } elseif { [regexp {^(BUF|INV|HB)} $master_name] && [$inst getFirstOutput] != "NULL" && [[$inst getFirstOutput] getNet] != "NULL" } {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $sinks
}

set scan_flops {}
set offenders {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    dict set scan_flops [$inst getName] $inst
  } elseif { [regexp {^DFFASRHQN} $master_name] } {
    set reset_net [[$inst findITerm RESETN] getNet]
    if { $reset_net == "NULL" || [lsearch {rst_n cfg_rst_n} [check_clock_root $reset_net]] < 0 } {
      lappend offenders [$inst getName]
    }
  } elseif { [regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} $master_name] } {
    lappend offenders [$inst getName]
  }
}
check_result non_scan_flops [expr { [llength $offenders] == 0 }] \
  "[llength $offenders] flops without scan beside the reset synchronizers [lrange $offenders 0 4]"

set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 cfg_clk}
set on_chain {}
set chain_faults {}
set lengths {}
dict for {chain clock} $chain_clocks {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $in_bterm == "NULL" || [$in_bterm getNet] == "NULL" } {
    lappend chain_faults "chain $chain: scan_in unconnected"
    continue
  }
  set net [$in_bterm getNet]
  set length 0
  set last {}
  while { 1 } {
    set sinks [check_scan_sinks $net]
    if { [llength $sinks] != 1 } {
      lappend chain_faults "chain $chain: [llength $sinks] scan loads after position $length"
      break
    }
    set sink [lindex $sinks 0]
    if { [string match *dbBTerm* $sink] } {
      if { [$sink getName] != "scan_out\[$chain\]" } {
        lappend chain_faults "chain $chain: ends on [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    if { [dict exists $on_chain [$inst getName]] } {
      lappend chain_faults "chain $chain: [$inst getName] visited twice"
      break
    }
    dict set on_chain [$inst getName] $chain
    set root [check_clock_root [[$inst findITerm CLK] getNet]]
    if { $root != $clock } {
      lappend chain_faults "chain $chain: [$inst getName] on $root"
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      lappend chain_faults "chain $chain: [$inst getName] QN unconnected"
      break
    }
  }
  lappend lengths $length
  if { $last != {} } {
    foreach domain [check_net_domains [[$last findITerm D] getNet]] {
      if { $domain != $clock } {
        lappend chain_faults "chain $chain: ends on [$last getName], which captures from $domain"
      }
    }
  }
}
set off_chain [expr { [dict size $scan_flops] - [dict size $on_chain] }]
if { $off_chain > 0 } {
  lappend chain_faults "$off_chain scan flops on no chain"
}
check_result scan_chains [expr { [llength $chain_faults] == 0 }] \
  "lengths $lengths, [dict size $scan_flops] scan flops [lrange $chain_faults 0 4]"

# ECO hooks for revision B0, by instance name, cell kind and connection
proc hook_inst { pattern } {
  upvar 1 block block hook_faults hook_faults
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    lappend hook_faults "[llength $found] instances match $pattern"
    return NULL
  }
  return [lindex $found 0]
}

proc hook_net { inst pin } {
  if { $inst == "NULL" } {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    return NULL
  }
  return [$iterm getNet]
}

proc hook_driver_master { net } {
  if { $net == "NULL" } {
    return ""
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  return [[[$driver getInst] getMaster] getName]
}

# the register behind a net, through buffers and inverters
proc hook_register_source { net } {
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDFH|DFF)} $master] } {
      return [$inst getName]
    }
    if { ![regexp {^(INV|BUF)} $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set hook_faults {}
set rings [setting RINGS]
set pick_bits [expr { int(ceil(log($rings) / log(2))) }]
set hook_kinds {
  *hook_select_unit/select_tie TIELO
  *hook_select_unit/select_inv INV
  *hook_select_unit/pointer_gate AND2
  *hook_status/bit12_tie TIELO
  *hook_status/event_load BUF
  *hook_status/clear_gate AND2
}
for { set bit 0 } { $bit < $pick_bits } { incr bit } {
  lappend hook_kinds "*hook_pick\\\[$bit\\\].mux/mux" AO22
}
set hooks {}
foreach {pattern kind} $hook_kinds {
  set inst [hook_inst $pattern]
  dict set hooks $pattern $inst
  if { $inst != "NULL" && ![string match ${kind}x* [[$inst getMaster] getName]] } {
    lappend hook_faults "[$inst getName] is [[$inst getMaster] getName], not $kind"
  }
}
set extra [llength [lsearch -all -inline [lmap inst [$block getInsts] { string match *hook_pick*mux/mux [$inst getName] }] 1]]
if { $extra != $pick_bits } {
  lappend hook_faults "$extra pick mux cells for $pick_bits pick bits"
}

# the select and its inverse reach every pick mux and the pointer gate
set tie [dict get $hooks *hook_select_unit/select_tie]
set inverter [dict get $hooks *hook_select_unit/select_inv]
set gate [dict get $hooks *hook_select_unit/pointer_gate]
set select [hook_net $tie L]
set select_n [hook_net $inverter Y]
if { $select == "NULL" || $select != [hook_net $inverter A] } {
  lappend hook_faults "select tie does not drive the select inverter"
}
if { $select_n == "NULL" || $select_n != [hook_net $gate B] } {
  lappend hook_faults "select inverse does not reach the pointer gate"
}
if { [hook_net $gate Y] == "NULL" || [llength [[hook_net $gate Y] getITerms]] < 2 } {
  lappend hook_faults "pointer gate drives nothing"
}
for { set bit 0 } { $bit < $pick_bits } { incr bit } {
  set mux [dict get $hooks "*hook_pick\\\[$bit\\\].mux/mux"]
  if { $mux == "NULL" } {
    continue
  }
  if { [hook_net $mux B2] != $select || [hook_net $mux A2] != $select_n } {
    lappend hook_faults "pick mux $bit is not on the select"
  }
  if { ![string match *strobe_ring* [hook_register_source [hook_net $mux B1]]] } {
    lappend hook_faults "pick mux $bit takes its released ring from [hook_driver_master [hook_net $mux B1]], not the released-ring register"
  }
  if { [hook_driver_master [hook_net $mux A1]] == "" || [hook_net $mux Y] == "NULL" || [llength [[hook_net $mux Y] getITerms]] < 2 } {
    lappend hook_faults "pick mux $bit is not between the trees and their loads"
  }
}

# status bit 12, the event and the clearing write
set status_tie [dict get $hooks *hook_status/bit12_tie]
set event_load [dict get $hooks *hook_status/event_load]
set clear_gate [dict get $hooks *hook_status/clear_gate]
set bit12 [hook_net $status_tie L]
if { $bit12 == "NULL" || [llength [$bit12 getITerms]] < 2 } {
  lappend hook_faults "status bit 12 tie drives nothing"
}
set event [hook_net $event_load A]
if { $event == "NULL" || [$event getName] != "hook_unsupported_event" || [hook_driver_master $event] == "" } {
  lappend hook_faults "unsupported-request event net missing or undriven"
}
foreach pin {A B} {
  if { [hook_driver_master [hook_net $clear_gate $pin]] == "" } {
    lappend hook_faults "clear gate input $pin undriven"
  }
}
if { [hook_net $clear_gate Y] == "NULL" } {
  lappend hook_faults "clear gate output has no net"
}

# what B0 reconnects is held from repair
foreach inst [list $tie $inverter $status_tie $event_load $clear_gate] {
  if { $inst != "NULL" && ![$inst isDoNotTouch] } {
    lappend hook_faults "[$inst getName] not dont_touch"
  }
}
foreach net [list $select $select_n $bit12 $event [hook_net $clear_gate Y]] {
  if { $net != "NULL" && ![$net isDoNotTouch] } {
    lappend hook_faults "net [$net getName] not dont_touch"
  }
}
check_result eco_hooks [expr { [llength $hook_faults] == 0 }] \
  "[expr { [llength $hook_kinds] / 2 }] hook cells, $pick_bits pick bits [lrange $hook_faults 0 4]"

# report
set failures 0
foreach result $results {
  lassign $result name verdict detail
  puts [format "%-20s %-5s %s" $name $verdict $detail]
  if { $verdict == "FAIL" } {
    incr failures
  }
}
if { $failures > 0 } {
  puts "check_floorplan: FAIL ($failures of [llength $results] items)"
  exit 1
}
puts "check_floorplan: PASS ([llength $results] items)"
exit 0
