# threshold-only repair of the routed database, so that no wire moves:
# cells on paths that miss setup go to their SLVT twin of the same
# footprint, and cells on paths that miss hold to their slower twin. It
# reads 5_3_fillcell.odb, times it at the flow's extraction (on run full's
# ECO database it read the sign-off's setup and hold to 0.01 ps), and
# writes 5_4_vt.odb; it fails when a change is more than a threshold swap.
# What it leaves goes to the ECO stage (flow/eco.tcl), which resizes and
# routes again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_4_vt_before.spef
source $::env(PROJECT_DIR)/flow/extract.tcl
source $::env(PROJECT_DIR)/flow/hold_endpoints.tcl
hold_endpoints_write $::env(REPORTS_DIR)/5_4_vt_hold.tsv
set margin 2

proc base_name { master } { regsub {_ASAP7_75t_(L|R|SL)$} $master {} }

# worst slack in ps over the path groups, read from the worst paths:
# sta::worst_slack_cmd read setup -509.35 ps after the hold swaps of a
# planted test, where report_checks in the same session and a fresh session
# both read +19.12 ps
proc vt_swap_worst { delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return [format %.2f $worst]
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
puts "vt_swap: before: setup [vt_swap_worst max] ps, hold [vt_swap_worst min] ps"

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
  puts "vt_swap: round $round, [llength $paths] paths under the margin, $changed cells swapped, setup [vt_swap_worst max] ps"
  if { $changed == 0 } { break }
}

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
proc vt_swap_drivers { pins } {
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin == "" } { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set dbinst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$dbinst getName] $dbinst
    }
  }
  return $drivers
}
for { set round 0 } { $round < 4 } { incr round } {
  set pins [vt_swap_slew_pins $::env(REPORTS_DIR)/5_4_vt_slew.rpt]
  if { $pins == {} } { break }
  set changed 0
  foreach dbinst [dict values [vt_swap_drivers $pins]] {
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

# hold: cells on data paths under the margin go one threshold slower (SL
# to L, L to R), a step each round, the launching flop among them, since a
# path whose gates are already RVT is mended only by a slower clock-to-output
# (run repair left -7.16 ps at intake_unit.s1_address[39] with its gates at
# RVT). A swap is taken back when the setup
# slack through the cell falls under the margin or a pin of its net goes
# over the slew limit, and that cell is not tried again. VT_SWAP_HOLD=0
# leaves hold misses to the ECO stage
#
# the path ends of find_timing_paths point into the timing graph's path
# storage, which a later slack read rebuilds once cells have been swapped:
# reading a hold path's points after such a read stopped OpenROAD with
# signal 11 in PathExpanded::expand on run release's database. Each round's
# paths are therefore turned into instance names before any other timing
# query
set slower {SL L L R}
set hold_swaps {}
set kept {}
set hold_pass [expr { ![info exists ::env(VT_SWAP_HOLD)] || $::env(VT_SWAP_HOLD) }]
for { set round 0 } { $hold_pass && $round < 10 } { incr round } {
  set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]]
  if { $paths == {} } { break }
  set count [llength $paths]
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] eq "output" && ![$pin is_top_level_port] } {
        lappend names [[sta::sta_to_db_inst [$pin instance]] getName]
      }
    }
  }
  unset paths

  set chosen {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if { [dict exists $kept $name] || [$inst isDoNotTouch] } { continue }
    if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> stem vt] } { continue }
    if { [regexp {^(ICG|ASYNC)|x1p|xp} $stem] } { continue }
    set output [$inst getFirstOutput]
    if { $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] eq "CLOCK" } { continue }
    set twin [$db findMaster ${stem}_ASAP7_75t_[dict get $slower $vt]]
    if { $twin == "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } { continue }
    dict set chosen $name [list $master $twin]
  }

  set over [vt_swap_slew_pins $::env(REPORTS_DIR)/5_4_vt_hold_slew.rpt]
  dict for {name entry} $chosen {
    [$block findInst $name] swapMaster [lindex $entry 1]
  }

  # take back
  set back {}
  set fresh {}
  foreach pin [vt_swap_slew_pins $::env(REPORTS_DIR)/5_4_vt_hold_slew.rpt] {
    if { $pin ni $over } { lappend fresh $pin }
  }
  foreach name [dict keys [vt_swap_drivers $fresh]] {
    if { [dict exists $chosen $name] } { dict set back $name 1 }
  }
  dict for {name entry} $chosen {
    foreach iterm [[$block findInst $name] getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
      if { $pin eq "NULL" || $pin eq "" } { error "vt_swap: no timing pin for $name/[[$iterm getMTerm] getName]" }
      set slack [get_property $pin slack_max]
      if { [string is double -strict $slack] && $slack < $margin } { dict set back $name 1 }
    }
  }
  foreach name [dict keys $back] {
    [$block findInst $name] swapMaster [lindex [dict get $chosen $name] 0]
    dict set kept $name 1
  }
  dict for {name entry} $chosen {
    if { ![dict exists $back $name] } { dict set hold_swaps $name [[lindex $entry 1] getName] }
  }

  set changed [expr { [dict size $chosen] - [dict size $back] }]
  puts "vt_swap: hold round $round, $count paths under the margin, $changed cells one threshold slower, [dict size $back] taken back, hold [vt_swap_worst min] ps, setup [vt_swap_worst max] ps"
  if { $changed == 0 } { break }
}
if { !$hold_pass } { puts "vt_swap: hold pass off (VT_SWAP_HOLD=0)" }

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
set setup [vt_swap_worst max]
set hold [vt_swap_worst min]
puts "vt_swap: after: $swapped threshold swaps, [dict size $hold_swaps] of them in the hold pass, setup $setup ps, hold $hold ps"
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
