# threshold-only repair of the routed database, so that no wire moves:
# cells on paths that miss setup go to their SLVT twin of the same
# footprint. It reads 5_3_fillcell.odb, times it
# at the flow's extraction (on run full's ECO database it read the
# sign-off's setup and hold to 0.01 ps), and writes 5_4_vt.odb; it fails
# when a change is more than a threshold swap. What it leaves goes to the
# ECO stage (flow/eco.tcl), which resizes and routes again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_4_vt_before.spef
source $::env(PROJECT_DIR)/flow/extract.tcl
set margin 2

proc base_name { master } { regsub {_ASAP7_75t_(L|R|SL)$} $master {} }

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
puts "vt_swap: before: setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# repair_timing -sequence vt_swap crashed on run full's final database
# (signal 11 in GlobalRouter::addDirtyNet, called from swapMaster), so the
# swaps are made here, the worst path first. A cell of a threshold in from
# goes to its twin of threshold to. The flops and the clock tree keep their
# threshold. The SDC's time unit is the picosecond
set db [ord::get_db]

# the cells are chosen from every path of a round before any is swapped
proc vt_swap_paths { paths from to } {
  set chosen {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [$pin is_top_level_port] } { continue }
      set dbinst [$::block findInst [[sta::sta_to_db_inst [$pin instance]] getName]]
      if { ![regexp "^(.*)_ASAP7_75t_($from)\$" [[$dbinst getMaster] getName] -> stem vt] } { continue }
      if { [regexp {^(ICG|SDF|DFF|ASYNC)|x1p|xp} $stem] } { continue }
      set twin [$::db findMaster ${stem}_ASAP7_75t_$to]
      if { $twin == "NULL" } { continue }
      dict set chosen [$dbinst getName] [list $dbinst $twin]
    }
  }
  dict for {name entry} $chosen {
    lassign $entry dbinst twin
    $dbinst swapMaster $twin
  }
  return [dict size $chosen]
}
set ::block $block
set ::db $db

# setup: cells on paths under the margin go to SLVT
for { set round 0 } { $round < 20 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]]
  if { $paths == {} } { break }
  set changed [vt_swap_paths $paths L|R SL]
  puts "vt_swap: round $round, [llength $paths] paths under the margin, $changed cells swapped, setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  if { $changed == 0 } { break }
}

# hold misses go to the ECO stage: the points of a hold path found after
# the setup swaps stopped this OpenROAD in run release (an index out of
# range in the timing graph), also after a full timing update

# slew: the driver of a data net with a pin over the flow's slew limit goes
# to SLVT, whose stronger output keeps the footprint; run hooks left 33
# scan-enable pins over the sign-off's limit when nothing else was resized
proc vt_swap_slew_pins { report } {
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  close $stream
  return [lsort -unique $pins]
}
for { set round 0 } { $round < 4 } { incr round } {
  set pins [vt_swap_slew_pins $::env(REPORTS_DIR)/5_4_vt_slew.rpt]
  if { $pins == {} } { break }
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin == "" } { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set dbinst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$dbinst getName] $dbinst
    }
  }
  set changed 0
  foreach dbinst [dict values $drivers] {
    set output [$dbinst getFirstOutput]
    if { $output == "NULL" || [[$output getNet] getSigType] eq "CLOCK" } { continue }
    if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$dbinst getMaster] getName] -> stem vt] } { continue }
    if { [regexp {^(ICG|SDF|DFF|ASYNC)|x1p|xp} $stem] } { continue }
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if { $twin == "NULL" } { continue }
    $dbinst swapMaster $twin
    incr changed
  }
  puts "vt_swap: slew round $round, [llength $pins] pins over the limit, $changed drivers swapped"
  if { $changed == 0 } { break }
}

# every change must be a threshold swap of the same footprint
set swapped 0
set bad 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    puts "vt_swap: new instance $name"
    incr bad
    continue
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if { $old eq $new } { continue }
  set old_master [[ord::get_db] findMaster $old]
  if { [base_name $old] ne [base_name $new] || [$old_master getWidth] != [[$inst getMaster] getWidth] } {
    puts "vt_swap: $name changed from $old to $new, not a threshold swap"
    incr bad
    continue
  }
  puts "vt_swap: $name $old -> $new"
  incr swapped
}
if { [llength [$block getInsts]] != [dict size $before] } {
  puts "vt_swap: [dict size $before] instances before, [llength [$block getInsts]] after"
  incr bad
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts "vt_swap: after: $swapped threshold swaps, setup [format %.2f $setup] ps, hold [format %.2f $hold] ps"
if { $bad } { error "vt_swap: $bad changes are not threshold swaps" }

# the extraction rewrites the routed wires of this session's database (the
# GDS of run full's first try lacked 19 M2 shapes), so the swaps are made on
# a fresh copy of 5_3_fillcell.odb, which is then written
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_3_fillcell.odb
set fresh_block [[$fresh getChip] getBlock]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master eq [dict get $before $name] } { continue }
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
}
odb::write_db $fresh $::env(RESULTS_DIR)/5_4_vt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_vt.sdc
