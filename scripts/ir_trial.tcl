# floorplan trial of the static drop with openroad's own analysis, before a
# full run: the std cells of a routed database (dumped by PLACEMENT_FROM to
# a text file) are put at their places on a new floorplan database, each
# instance draws its figure from the sign-off's power/instances.tsv, macros
# draw the requirement's estimate (added to that figure with MACRO_ADD=1,
# as the locked macro_mw is), and the grid is fed at the points that
# scripts/power_sources.tcl gives for the new floorplan. The cells that
# the routed database adds after the floorplan are left out, so the figure
# is a trend (it read 22.0 mV where sign-off read 22.4 mV on run hooks).
#   PLACEMENT_FROM=6_final.odb PLACEMENT=cells.txt openroad -no_init -exit scripts/ir_trial.tcl
#   FLOORPLAN=2_floorplan.odb PLACEMENT=cells.txt POWER_TSV=instances.tsv MACRO_ADD=1 NET=VSS \
#     VOLTAGE_FILE=VSS.csv openroad -no_init -exit scripts/ir_trial.tcl
set root [file normalize [file join [file dirname [info script]] ..]]

# cell places of a routed database
if { [info exists ::env(PLACEMENT_FROM)] } {
  read_db $::env(PLACEMENT_FROM)
  set stream [open $::env(PLACEMENT) w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $stream
  return
}

read_db $::env(FLOORPLAN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(NET)

# macros with their placement halo
set halo [expr { round(1.5 * $dbu) }]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                           [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
proc in_macro { x y } {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# std cells; a cell that a moved macro now covers is left unplaced
set stream [open $::env(PLACEMENT)]
set placed 0
while { [gets $stream line] >= 0 } {
  lassign $line name x y orient
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM} } {
    continue
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if { [in_macro {*}[$inst getLocation]] } {
    $inst setPlacementStatus NONE
    continue
  }
  incr placed
}
close $stream
puts "ir_trial: $placed cells placed"
source $root/flow/rail_jumpers.tcl

# power
set watts [dict create]
set stream [open $::env(POWER_TSV)]
gets $stream
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $stream
set estimate {fakeram_256x64 3e-3 fakeram7_256x34 2e-3 fakeram7_256x32 2e-3 fakeregfile_128x64 2e-3}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set power [expr { [dict exists $watts $name] ? [dict get $watts $name] : 0.0 }]
  if { [$master isBlock] } {
    set power [expr { ($::env(MACRO_ADD) ? $power : 0.0) + [dict get $estimate [$master getName]] }]
  } elseif { [$inst getPlacementStatus] == "NONE" } {
    set power 0.0
  }
  set total [expr { $total + $power }]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
puts [format "ir_trial: %.1f mW" [expr { $total * 1e3 }]]

# resistances of the kit's extraction rules, ohm a square and ohm a cut
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# the block's pins become wires, and the bump points become the pins
set ::power_sources_procs_only 1
source $root/scripts/power_sources.tcl
set points {}
foreach line [power_source_lines $block] {
  if { [string match "sources.$net_name =*" $line] } {
    set points [regexp -all -inline {[0-9]+\.[0-9]+} $line]
  }
}
if { [llength $points] == 0 } {
  error "ir_trial: no sources on $net_name"
}
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set m9 [$tech findLayer M9]
set half [expr { round(0.6 * $dbu) }]
foreach {x y} $points {
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  odb::dbBox_create $pin $m9 [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
}
$pin setPlacementStatus FIRM
puts "ir_trial: [expr { [llength $points] / 2 }] sources on $net_name"

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}
analyze_power_grid -net $net_name -voltage_file $::env(VOLTAGE_FILE)
