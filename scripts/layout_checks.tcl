proc limit { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set utilization_target [limit UTILIZATION_TARGET 52.0]
set utilization_tolerance [limit UTILIZATION_TOLERANCE 1.0]
set notch_width_fraction 0.40
set notch_height_fraction 0.35
set slvt_limit [limit SLVT_LIMIT 28.0]
set spare_share_limit [limit SPARE_SHARE_LIMIT 2.0]
set spare_reach_limit [limit SPARE_REACH_LIMIT 30.0]
set sample_pitch 2.0
set insertion_limit [limit INSERTION_LIMIT 300.0]
set skew_limit [limit SKEW_LIMIT 40.0]
set group_skew_limit [limit GROUP_SKEW_LIMIT 20.0]
set flow_home [limit FLOW_HOME /opt/orfs/flow]
set limits [dict create \
  utilization [format "%.1f+-%.1f%%" $utilization_target $utilization_tolerance] \
  slvt_share [format "%.1f%%" $slvt_limit] \
  spares [format "%.1f%%" $spare_share_limit] \
  spare_reach [format "%.1fum" $spare_reach_limit] \
  clock_insertion [format "%.1fps" $insertion_limit] \
  clock_skew [format "%.1fps" $skew_limit] \
  clock_group_skew [format "%.1fps" $group_skew_limit]]
set failures 0

proc report_check { name passed figure } {
  global failures limits
  puts [format "CHECK %s %s figure=%s limit=%s" $name [expr { $passed ? "PASS" : "FAIL" }] $figure [dict get $limits $name]]
  if { !$passed } {
    incr failures
  }
}

proc detail { name text } {
  puts "  $name: $text"
}

proc finish {} {
  global failures
  puts "layout checks: [expr { $failures ? "FAIL ($failures)" : "PASS" }]"
  exit [expr { $failures ? 1 : 0 }]
}

# inputs
foreach name {ODB RESULTS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "layout checks: $name is not set (ODB=final.odb RESULTS=results_folder \[SPEF=final.spef\])"
    exit 2
  }
}
if { ![file exists $::env(ODB)] } {
  foreach name [dict keys $limits] {
    report_check $name 0 none
    detail $name "database $::env(ODB) not found"
  }
  finish
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

proc um { value } {
  global dbu
  return [expr { $value / $dbu }]
}

proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

# outline: die, core and the northeast notch
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set notch {}
set polygon [$block getDieAreaPolygon]
if { ![$polygon isRect] } {
  set points [$polygon getPoints]
  for { set index 0 } { $index < [$points size] } { incr index } {
    set x [um [[$points get $index] getX]]
    set y [um [[$points get $index] getY]]
    if { $x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1 } {
      set notch [list $x $y]
    }
  }
} else {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
      set notch [list [um [$box xMin]] [um [$box yMin]]]
    }
  }
}

# cells by kind
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set cell_count 0
set slvt_area 0.0
set slvt_count 0
set master_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set master_names [$master getName] [$master isBlock]
  set type [$master getType]
  set area [master_area $master]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { $type == "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { [string match CORE* $type] && $type != "CORE_SPACER" && $type != "CORE_ANTENNACELL" } {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      set slvt_area [expr { $slvt_area + $area }]
      incr slvt_count
    }
  }
}

proc l_core_area { width } {
  global aspect margin_west margin_east margin_south margin_north notch_width_fraction notch_height_fraction
  set height [expr { $aspect * $width }]
  return [expr { ($width - $margin_west - $margin_east) * ($height - $margin_south - $margin_north)
    - ($notch_width_fraction * $width - $margin_east) * ($notch_height_fraction * $height - $margin_north) }]
}

# utilization over the L core, and the outline that the target gives
if { $notch == {} } {
  report_check utilization 0 none
  detail utilization "no notch: neither an L-shaped die nor a placement blockage at the northeast corner"
} else {
  lassign $notch notch_x notch_y
  set cut_width [expr { max(0.0, $core_x1 - max($core_x0, $notch_x)) }]
  set cut_height [expr { max(0.0, $core_y1 - max($core_y0, $notch_y)) }]
  set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $cut_width * $cut_height }]
  set used_area [expr { $cell_area + $tap_area + $macro_area }]
  set utilization [expr { 100.0 * $used_area / $core_area }]
  report_check utilization [expr { $cell_area > 0 && abs($utilization - $utilization_target) <= $utilization_tolerance }] \
    [format "%.2f%%" $utilization]
  detail utilization [format "cells %.0f, taps %.0f, macros %.0f, total %.0f um2 over an L core of %.0f um2" \
    $cell_area $tap_area $macro_area $used_area $core_area]
  detail utilization [format "die %.2f x %.2f um, notch from (%.2f, %.2f)" \
    [expr { $die_x1 - $die_x0 }] [expr { $die_y1 - $die_y0 }] $notch_x $notch_y]

  # the core margins stay as they are, the notch keeps its fractions of the
  # die and the die its aspect ratio
  set margin_west [expr { $core_x0 - $die_x0 }]
  set margin_east [expr { $die_x1 - $core_x1 }]
  set margin_south [expr { $core_y0 - $die_y0 }]
  set margin_north [expr { $die_y1 - $core_y1 }]
  set aspect [expr { ($die_y1 - $die_y0) / ($die_x1 - $die_x0) }]
  set wanted_area [expr { 100.0 * $used_area / $utilization_target }]
  set low [expr { 2.0 * ($margin_west + $margin_east) + 1.0 }]
  set high [expr { 10.0 * ($die_x1 - $die_x0) }]
  for { set step 0 } { $step < 60 } { incr step } {
    set middle [expr { ($low + $high) / 2.0 }]
    if { [l_core_area $middle] < $wanted_area } {
      set low $middle
    } else {
      set high $middle
    }
  }
  detail utilization [format "%.1f%% outline: die %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2" \
    $utilization_target $high [expr { $aspect * $high }] [expr { $notch_width_fraction * $high }] \
    [expr { $notch_height_fraction * $aspect * $high }] [l_core_area $high]]

  # the same with the die's height kept, since its north edge holds a VSS
  # bump row: only the width moves
  set height [expr { $die_y1 - $die_y0 }]
  set aspect_kept $aspect
  set low [expr { 2.0 * ($margin_west + $margin_east) + 1.0 }]
  set high [expr { 10.0 * ($die_x1 - $die_x0) }]
  for { set step 0 } { $step < 60 } { incr step } {
    set middle [expr { ($low + $high) / 2.0 }]
    set aspect [expr { $height / $middle }]
    if { [l_core_area $middle] < $wanted_area } {
      set low $middle
    } else {
      set high $middle
    }
  }
  set aspect [expr { $height / $high }]
  detail utilization [format "%.1f%% outline at a height of %.2f um: die %.2f x %.2f um, L core %.0f um2" \
    $utilization_target $height $high $height [l_core_area $high]]
  set aspect $aspect_kept
}

# slvt share of the standard cells
if { $cell_count == 0 } {
  report_check slvt_share 0 none
  detail slvt_share "no standard cells in the database"
} else {
  set count_share [expr { 100.0 * $slvt_count / $cell_count }]
  set area_share [expr { 100.0 * $slvt_area / $cell_area }]
  report_check slvt_share [expr { $count_share <= $slvt_limit && $area_share <= $slvt_limit }] \
    [format "%.2f%%" $count_share]
  detail slvt_share [format "%d of %d cells, %.0f of %.0f um2 (%.2f%% of the area), taps, fill and decap not counted" \
    $slvt_count $cell_count $slvt_area $cell_area $area_share]
}

# spare cells from the map: the listed instances must be in the database
# with the listed master. A spare flop sits on a scan chain, so the resizer
# may give it another drive strength of the same flop (run rebuild made one
# an SDFHx3); a spare gate is dont_touch and keeps its master. Holding the
# spare flops dont_touch instead stopped the hold repair after the tree,
# which could not buffer ahead of a dont_touch SI pin (RSZ-3009)
proc spare_flop_master { name } {
  return [regexp {^SDFHx[0-9]+_ASAP7_75t_[LRS]} $name]
}
set map_file [file join $::env(RESULTS) spare_cells.tsv]
set spares {}
set map_faults {}
if { [file exists $map_file] } {
  set stream [open $map_file]
  gets $stream
  while { [gets $stream line] >= 0 } {
    lassign [split $line "\t"] cluster name master_name
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend map_faults "$name missing"
    } elseif { [[$inst getMaster] getName] != $master_name
               && !([spare_flop_master $master_name] && [spare_flop_master [[$inst getMaster] getName]]) } {
      lappend map_faults "$name is [[$inst getMaster] getName], listed as $master_name"
    } else {
      lappend spares $cluster $inst
    }
  }
  close $stream
} else {
  lappend map_faults "$map_file not found"
}

# a cluster counts when it holds a scan flop and every gate kind. Ties
# serve only the spares, so they count neither as spare area nor in a
# cluster's position
set kinds {nand NAND2* nor NOR2* inverter INV* aoi AOI22* xor XOR2* flop SDFH*}
set spare_area 0.0
set tie_area 0.0
set spare_gates 0
set spare_flops {}
set cluster_kinds {}
set cluster_points {}
foreach {cluster inst} $spares {
  set master [$inst getMaster]
  if { [string match CORE_TIE* [$master getType]] } {
    set tie_area [expr { $tie_area + [master_area $master] }]
    continue
  }
  set spare_area [expr { $spare_area + [master_area $master] }]
  foreach {kind pattern} $kinds {
    if { [string match $pattern [$master getName]] } {
      dict set cluster_kinds $cluster $kind 1
    }
  }
  if { [string match SDFH* [$master getName]] } {
    lappend spare_flops $inst
  } else {
    incr spare_gates
  }
  set box [$inst getBBox]
  dict lappend cluster_points $cluster [list [um [expr { ([$box xMin] + [$box xMax]) / 2.0 }]] \
    [um [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]]
}

# a spare flop's clock comes from the clk port through buffers only
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(BUF|HB|CKINV|INV)} $master_name] } {
      return "[$inst getName] ($master_name)"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return "[$inst getName] without one input"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "a chain of more than 64 buffers"
}

set gated {}
foreach inst $spare_flops {
  set iterm [$inst findITerm CLK]
  if { [$iterm getNet] == "NULL" } {
    lappend gated "[$inst getName] unclocked"
    continue
  }
  set source [clock_source [$iterm getNet]]
  if { $source != "port clk" } {
    lappend gated "[$inst getName] from $source"
  }
}

set spare_share [expr { $cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0 }]
set passed [expr { [llength $spares] > 0 && [llength $map_faults] == 0 && [llength $spare_flops] > 0
  && [llength $gated] == 0 && $spare_share >= $spare_share_limit }]
report_check spares $passed [format "%.2f%%" $spare_share]
detail spares [format "%d gates and %d flops, %.0f um2 of %.0f um2 standard cells, ties (%.0f um2) not counted" \
  $spare_gates [llength $spare_flops] $spare_area $cell_area $tie_area]
detail spares "[expr { [llength $spare_flops] - [llength $gated] }] of [llength $spare_flops] spare flops on ungated leaves of clk"
foreach fault [lrange [concat $map_faults $gated] 0 4] {
  detail spares $fault
}
if { [llength $map_faults] + [llength $gated] > 5 } {
  detail spares "[expr { [llength $map_faults] + [llength $gated] - 5 }] more faults"
}

# reach: the L core sampled on a grid that includes its edges
set centres {}
set incomplete {}
dict for {cluster points} $cluster_points {
  if { [dict size [dict get $cluster_kinds $cluster]] < [llength $kinds] / 2 } {
    lappend incomplete $cluster
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  lappend centres [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}
if { $notch == {} || [llength $centres] == 0 } {
  report_check spare_reach 0 none
  detail spare_reach [expr { $notch == {} ? "no notch found" : "no complete spare cluster" }]
} else {
  set columns [expr { int(ceil(($core_x1 - $core_x0) / $sample_pitch)) }]
  set rows [expr { int(ceil(($core_y1 - $core_y0) / $sample_pitch)) }]
  set worst {}
  set worst_distance -1.0
  set samples 0
  for { set column 0 } { $column <= $columns } { incr column } {
    set x [expr { $core_x0 + $column * ($core_x1 - $core_x0) / $columns }]
    for { set row 0 } { $row <= $rows } { incr row } {
      set y [expr { $core_y0 + $row * ($core_y1 - $core_y0) / $rows }]
      if { $x > $notch_x && $y > $notch_y } {
        continue
      }
      incr samples
      set nearest 1e9
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr { hypot($x - $centre_x, $y - $centre_y) }]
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
  report_check spare_reach [expr { $worst_distance <= $spare_reach_limit }] [format "%.1fum" $worst_distance]
  detail spare_reach [format "farthest of %d core points at (%.1f, %.1f), %d complete clusters" \
    $samples {*}$worst [llength $centres]]
  if { [llength $incomplete] } {
    detail spare_reach "clusters without a flop and every gate kind, not counted: [lrange $incomplete 0 9]"
  }
}

# clock arrival at ss on register and macro clock pins
set library_folder [file join $flow_home platforms asap7 lib NLDM]
set libraries {}
set vt_names {R RVT L LVT SL SLVT SRAM SRAM}
set used_vts {}
set macro_masters {}
dict for {name is_block} $master_names {
  if { $is_block } {
    lappend macro_masters $name
  } elseif { [regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag] && [dict exists $vt_names $tag] } {
    dict set used_vts [dict get $vt_names $tag] 1
  }
}
foreach vt [dict keys $used_vts] {
  foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz
    SEQ_VT_SS_nldm_220123.lib SIMPLE_VT_SS_nldm_211120.lib.gz} {
    lappend libraries [file join $library_folder asap7sc7p5t_[string map [list VT $vt] $group]]
  }
}
foreach name $macro_masters {
  lappend libraries [file join $library_folder $name.lib]
}
set missing {}
foreach library $libraries {
  if { ![file exists $library] } {
    lappend missing $library
  }
}
if { [info exists ::env(SPEF)] && $::env(SPEF) != "" && ![file exists $::env(SPEF)] } {
  lappend missing $::env(SPEF)
}
if { [llength $missing] } {
  foreach name {clock_insertion clock_skew clock_group_skew} {
    report_check $name 0 none
    detail $name "not found: [join [lrange $missing 0 2] ", "]"
  }
  finish
}
foreach library $libraries {
  read_liberty $library
}

if { [info exists ::env(SPEF)] && $::env(SPEF) != "" } {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  source [file join $flow_home platforms asap7 setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement with the platform wire rc"
}
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]

# arrivals of the rising edge at each sink: the late one for the
# insertion, the early one for the earliest sink, as report_clock_latency
# takes them
proc clock_arrivals { clock pins } {
  set arrivals {}
  set unclocked {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set clocks {}
    foreach object [get_property $pin clocks] {
      lappend clocks [get_name $object]
    }
    if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6
      || abs($early) > 1e6 || $clock ni $clocks } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals [list $late $early [get_full_name $pin]]
  }
  return [list $arrivals $unclocked]
}

proc format_ps { value } {
  return [expr { [string is double -strict $value] ? [format "%.1fps" $value] : $value }]
}

set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set macro_names {}
foreach pin $macro_pins {
  dict set macro_names [get_full_name $pin] 1
}
foreach clock {clk cfg_clk} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set sinks [get_full_name $pin] $pin
  }
  if { $clock == "clk" } {
    foreach pin $macro_pins {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  lassign [clock_arrivals $clock [dict values $sinks]] arrivals unclocked
  set macro_count 0
  foreach entry $arrivals {
    if { [dict exists $macro_names [lindex $entry 2]] } {
      incr macro_count
    }
  }
  if { [llength $arrivals] == 0 } {
    set latest none
    set skew none
    set text "no clocked sinks"
  } else {
    set latest_sink [lindex [lsort -real -index 0 $arrivals] end]
    set earliest_sink [lindex [lsort -real -index 1 $arrivals] 0]
    set latest [lindex $latest_sink 0]
    set latest_pin [lindex $latest_sink 2]
    set earliest [lindex $earliest_sink 1]
    set earliest_pin [lindex $earliest_sink 2]
    set skew [expr { $latest - $earliest }]
    set text [format "%d sinks (%d macro clock pins), latest %.1f ps at %s, earliest %.1f ps at %s" \
      [llength $arrivals] $macro_count $latest $latest_pin $earliest $earliest_pin]
  }
  if { $clock == "cfg_clk" } {
    detail cfg_clk "not held to the limits, insertion [format_ps $latest], skew [format_ps $skew]: $text"
    continue
  }
  set valid [expr { [llength $arrivals] > 0 && [llength $unclocked] == 0 && $macro_count == [llength $macro_pins] }]
  report_check clock_insertion [expr { $valid && $latest <= $insertion_limit }] [format_ps $latest]
  detail clock_insertion "clk at ss (macros at their typical view), parasitics $parasitics, no derate"
  if { [llength $unclocked] } {
    detail clock_insertion "[llength $unclocked] sinks without a clk arrival: [join [lrange $unclocked 0 4] ", "]"
  }
  report_check clock_skew [expr { $valid && $skew <= $skew_limit }] [format_ps $skew]
  detail clock_skew $text
}

# the pick loop's group: the slices' ready and pick flops and the
# scheduler's registers, by late arrival, measured below the deepest clock
# net that their paths share
proc clock_path_nets { iterm } {
  set nets {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      break
    }
    lappend nets $net
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "CLOCK" } {
        set iterm $input
      }
    }
    if { $iterm == "" } {
      break
    }
  }
  return [lreverse $nets]
}

set group {}
set paths {}
foreach pin [all_registers -clock_pins -clock clk] {
  set name [get_full_name $pin]
  if { ![regexp {^slices\[[0-9]+\]\.slice\.(ready_q|picked_q)} $name] && ![string match scheduler_unit.* $name] } {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $late] || abs($late) > 1e6 } {
    continue
  }
  lappend group [list $late $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lappend paths [clock_path_nets [$inst findITerm [get_property $pin lib_pin_name]]]
}
if { [llength $group] < 2 } {
  report_check clock_group_skew 0 none
  detail clock_group_skew "[llength $group] registers of the pick loop's group found"
} else {
  set common {}
  set shortest [tcl::mathfunc::min {*}[lmap path $paths { llength $path }]]
  for { set level 0 } { $level < $shortest } { incr level } {
    set net [lindex $paths 0 $level]
    set shared 1
    foreach path $paths {
      if { [lindex $path $level] != $net } {
        set shared 0
        break
      }
    }
    if { !$shared } {
      break
    }
    set common $net
  }
  set group [lsort -real -index 0 $group]
  set group_skew [expr { [lindex $group end 0] - [lindex $group 0 0] }]
  report_check clock_group_skew [expr { $group_skew <= $group_skew_limit }] [format_ps $group_skew]
  set common_text [expr { $common == {} ? "no shared clock net" : "common point [$common getName]" }]
  detail clock_group_skew [format "%d registers, late arrivals %.1f ps at %s to %.1f ps at %s, %s" \
    [llength $group] [lindex $group 0 0] [lindex $group 0 1] [lindex $group end 0] [lindex $group end 1] $common_text]
}

# the clock network's cells by master, and the hold buffers
set clock_cells {}
set dummy_loads 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    dict incr clock_cells [[[$driver getInst] getMaster] getName]
  }
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match clkload* [$inst getName]] } {
    incr dummy_loads
  } elseif { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_buffers
  }
}
set total 0
foreach count [dict values $clock_cells] {
  incr total $count
}
detail clock_cells "$total drivers of clock nets ([join [lmap {master count} [lsort -stride 2 -index 0 $clock_cells] { list $master $count }] {, }]), $dummy_loads dummy loads"
detail hold_buffers "$hold_buffers hold buffers"

finish
