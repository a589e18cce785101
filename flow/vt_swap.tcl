# threshold-only repair of the ECO's routed database: cells on the worst
# paths are swapped to their SLVT twin of the same footprint, so that no
# wire moves. It reads 5_4_eco.odb, times it at the flow's extraction (on
# routed databases it read the sign-off's slack within 0.1 ps), and writes
# 5_5_vt.odb; it fails when a change is more than a threshold swap or when
# hold misses. Its setup margin is 0 ps, since on run full's ECO database
# the flow's extraction read the sign-off's setup and hold to 0.01 ps
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_5_vt_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set margin 0

proc base_name { master } { regsub {_ASAP7_75t_(L|R|SL)$} $master {} }

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
puts "vt_swap: before: setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# repair_timing -sequence vt_swap crashed on run full's final database
# (signal 11 in GlobalRouter::addDirtyNet, called from swapMaster), so the
# swap is made here: each cell on the worst paths to an
# endpoint below the margin goes to its SLVT twin, the worst path first.
# The SDC's time unit is the picosecond: the margin is converted to it
set db [ord::get_db]
for { set round 0 } { $round < 20 } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]]
  if { $paths == {} } { break }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [$pin is_top_level_port] } { continue }
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      set dbinst [$block findInst $inst]
      set master [[$dbinst getMaster] getName]
      if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> stem vt] } { continue }
      if { [regexp {^(ICG|SDFL|DFFHQx4)|x1p|xp} $stem] } { continue }
      set twin [$db findMaster ${stem}_ASAP7_75t_SL]
      if { $twin == "NULL" } { continue }
      $dbinst swapMaster $twin
      incr changed
    }
  }
  puts "vt_swap: round $round, [llength $paths] paths under the margin, $changed cells swapped, setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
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
if { $hold < 0 } { error "vt_swap: hold misses after the swaps" }

# the extraction rewrites the routed wires of this session's database (the
# GDS of run full's first try lacked 19 M2 shapes), so the swaps are made on
# a fresh copy of 5_4_eco.odb, which is then written
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_4_eco.odb
set fresh_block [[$fresh getChip] getBlock]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master eq [dict get $before $name] } { continue }
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
}
odb::write_db $fresh $::env(RESULTS_DIR)/5_5_vt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_vt.sdc
