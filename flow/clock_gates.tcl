# clock gates after the tree: each gate drives its registers directly and is
# sized for that load, the x2's slew at this placement scaled by drive
set block [ord::get_db_block]
set gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set gate_strength {ICGx2_ASAP7_75t_SL 2.0 ICGx3_ASAP7_75t_SL 3.0 ICGx4_ASAP7_75t_SL 4.0 ICGx5_ASAP7_75t_SL 5.0}
set gate_slew 30.0

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

# sizes by the slew of the x2 at this placement
estimate_parasitics -placement
set resized {}
foreach inst $gates {
  set slew [get_property [get_pins [$inst getName]/GCLK] slew_max_rise]
  set wanted [expr { 2.0 * $slew / $gate_slew }]
  set master [lindex $gate_sizes end]
  foreach size $gate_sizes {
    if { [dict get $gate_strength $size] >= $wanted } {
      set master $size
      break
    }
  }
  if { $master != [[$inst getMaster] getName] } {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  dict incr resized $master
}
estimate_parasitics -placement
set worst 0.0
foreach inst $gates {
  set worst [expr { max($worst, [get_property [get_pins [$inst getName]/GCLK] slew_max_rise]) }]
}
puts "clock_gates: sizes $resized, worst gated clock slew [format %.1f $worst] ps"
