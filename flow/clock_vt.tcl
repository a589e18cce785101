# clock-tree threshold swap on the repaired, routed database: every clock
# buffer and clock gate of the tree goes from LVT or RVT to its SLVT twin of
# the same footprint, so that no wire moves. The tree stage builds the tree
# in LVT (flow/cts.mk); in run release the latest register came out at
# 432.8 ps at SS against the plan's 400 ps, and on that run's final
# database these swaps read 379.9 ps (runs/release.rst). It reads
# 5_5_eco.odb, times it at the flow's extraction before and after, and
# writes 5_6_clock_vt.odb. If the swaps leave a setup or hold miss that was
# not there before, they are all taken back and the database goes on
# unchanged, as the log says; the own clock check then shows the insertion
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_5_eco.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_6_clock_vt_before.spef
source $::env(PROJECT_DIR)/flow/extract.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# worst slacks in ps, and the latest rising clock arrival at a register or
# macro clock pin over the session's corners
proc clock_vt_figures {} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $latest } {
      set latest $arrival
    }
  }
  return [list [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] $latest]
}
proc clock_vt_report { label figures } {
  puts [format "clock_vt: %s: setup %.2f ps, hold %.2f ps, latest register clock arrival %.1f ps" $label {*}$figures]
}

set before [clock_vt_figures]
clock_vt_report before $before

# the drivers of clock nets: the tree's buffers, the macros' clock buffers
# and the clock gates
set swaps {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![regexp {^((BUF|ICG)\S*)_ASAP7_75t_(L|R)$} [$master getName] -> stem] } { continue }
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if { $twin == "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
      puts "clock_vt: [$inst getName] ([$master getName]) has no SLVT twin of its footprint"
      continue
    }
    dict set swaps [$inst getName] [list [$master getName] [$twin getName]]
  }
}
dict for {name entry} $swaps {
  [$block findInst $name] swapMaster [$db findMaster [lindex $entry 1]]
}
set kinds {}
dict for {name entry} $swaps {
  dict incr kinds [lindex $entry 0]
}
puts "clock_vt: [dict size $swaps] clock cells to SLVT: $kinds"

set after [clock_vt_figures]
clock_vt_report after $after

# a miss that the swaps made takes them all back
lassign $before setup_before hold_before
lassign $after setup_after hold_after
if { ($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before) } {
  puts "clock_vt: the swaps leave a miss that was not there before, so they are taken back and 5_5_eco.odb goes on unchanged"
  set swaps {}
}

# the extraction rewrites this session's wires, so the swaps are made on a
# fresh copy of 5_5_eco.odb, which is then written
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_5_eco.odb
set fresh_block [[$fresh getChip] getBlock]
dict for {name entry} $swaps {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster [lindex $entry 1]]
}
odb::write_db $fresh $::env(RESULTS_DIR)/5_6_clock_vt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_clock_vt.sdc
puts "clock_vt: [dict size $swaps] swaps written to 5_6_clock_vt.odb"
