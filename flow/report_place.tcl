source $::env(SCRIPTS_DIR)/load.tcl
# a later stage's database is read the same way (REPORT_STAGE=5_1_grt)
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]
set report_prefix [lindex [split $stage _] end]
load_design $stage.odb $stage.sdc
if { $stage == "5_1_grt" } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif { $stage == "6_final" } {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set report_dir $::env(REPORTS_DIR)

# slack at the slow corner
set file [open $report_dir/${report_prefix}_timing.txt w]
puts $file "wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max] (slow and fast corners, ps)"
foreach corner {slow fast} {
  puts $file "$corner setup wns [worst_slack -max -corner $corner] tns [total_negative_slack -max -corner $corner]"
  puts $file "$corner hold wns [worst_slack -min -corner $corner] tns [total_negative_slack -min -corner $corner]"
}
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -fields {fanout cap slew input_pin} -digits 1 > $report_dir/${report_prefix}_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${report_prefix}_electrical.txt
check_setup -verbose > $report_dir/${report_prefix}_check_setup.txt
report_checks -unconstrained -path_delay max -group_path_count 5 > $report_dir/${report_prefix}_unconstrained.txt

# supply connectivity
set file [open $report_dir/${report_prefix}_power_grid.txt w]
foreach net {VDD VSS} {
  set failed [catch { check_power_grid -net $net } message]
  puts $file "$net [expr { $failed ? "failed: $message" : "connected" }]"
}
close $file

# area over the L core: cells, taps and macros against the core less the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax] } {
    set notch_x [expr { max([$box xMin], [$core xMin]) }]
    set notch_y [expr { max([$box yMin], [$core yMin]) }]
    set core_area [expr { $core_area - double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y) }]
  }
}
set cell_area 0.0
set macro_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master isFiller] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
  dict incr counts $flavor
}
set file [open $report_dir/${report_prefix}_area.txt w]
set scale [expr { double($dbu) * $dbu }]
puts $file "l_core_um2 [format %.1f [expr { $core_area / $scale }]]"
puts $file "cell_and_tap_um2 [format %.1f [expr { $cell_area / $scale }]]"
puts $file "macro_um2 [format %.1f [expr { $macro_area / $scale }]]"
puts $file "utilization_pct [format %.2f [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]"
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
  puts $file "cells_$flavor $count ([format %.1f [expr { 100.0 * $count / $total }]]%)"
}
puts $file "cells $total"
close $file

# instance boxes by unit for the layout picture
set file [open $report_dir/${report_prefix}_cells.tsv w]
set die [$block getDieArea]
puts $file "die\t0\t0\t[expr { [$die xMax] / double($dbu) }]\t[expr { [$die yMax] / double($dbu) }]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "blockage\t[expr { [$box xMin] / double($dbu) }]\t[expr { [$box yMin] / double($dbu) }]\t[expr { [$box xMax] / double($dbu) }]\t[expr { [$box yMax] / double($dbu) }]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master getType] == "CORE_WELLTAP" || [string match TAP* [$master getName]] } {
    continue
  }
  set name [$inst getName]
  if { [$master isBlock] } {
    set unit macro
  } elseif { [string match spare* $name] } {
    set unit spares
  } elseif { [regexp {^([A-Za-z_]+)[.\\\[]} $name -> prefix] } {
    set unit $prefix
  } else {
    set unit logic
  }
  set box [$inst getBBox]
  puts $file "$unit\t[expr { [$box xMin] / double($dbu) }]\t[expr { [$box yMin] / double($dbu) }]\t[expr { [$box xMax] / double($dbu) }]\t[expr { [$box yMax] / double($dbu) }]"
}
close $file
