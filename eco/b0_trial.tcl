foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set check [expr { $corner eq "fast" ? "min" : "max" }]

source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: the database's SPEF, else its global routes, else placement
set detail_routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set detail_routed 1
    break
  }
}
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  set parasitics spef
  # the changed nets are estimated from placement, which needs the
  # estimator set up before the SPEF is read
  estimate_parasitics -placement
  read_spef $::env(SPEF)
} elseif { $detail_routed } {
  error "b0: $::env(ODB) is routed, so its SPEF must be given in SPEF"
} elseif { [grt::have_routes] } {
  set parasitics global_routing
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  set parasitics placement
  estimate_parasitics -placement
}
# functional constraints, read once the parasitics are loaded: the port
# budgets count from the register nearest the mean clock arrival, which
# at_mean_arrival picks from the timing that the session has when the SDC is
# read. Read before the parasitics, the trial of run release read A0's input
# path from iommu_req_ready at -0.1 ps against the sign-off's +7.11 ps; read
# after them, +7.1 ps. Clocks are propagated once the tree is built; a SPEF
# is read again after the SDC, since the output loads that the SDC sets are
# timed wrongly until then ('signoff help timing')
set stem [file rootname [file tail $::env(ODB)]]
set ::clock_tree_built [regexp {^[4-6]_} $stem]
read_sdc $project/constraints/func.sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
if { $parasitics eq "spef" } {
  read_spef $::env(SPEF)
}
puts "b0: $::env(ODB) at the $corner corner, parasitics from [expr { $parasitics eq "spef" ? $::env(SPEF) : $parasitics }]"

# worst path through some nets, or to some pins: slack and endpoint
proc b0_worst { args } {
  set paths [find_timing_paths {*}$args -path_delay $::check -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc b0_slack { args } {
  set worst [b0_worst {*}$args]
  if { [llength $worst] == 0 } {
    return unconstrained
  }
  return [format %.1f [lindex $worst 0]]
}

# one name at a time, since a list of names would double their escapes
proc b0_pins { insts pin } {
  set pins {}
  foreach inst $insts {
    lappend pins [get_pins [$inst getName]/$pin]
  }
  return $pins
}

# A0: the pick loop through the hook muxes and their select; the names
# keep the escape of their brackets
set mux_insts {}
for { set bit 0 } { [set mux [$block findInst "scheduler_unit.hook_pick\\\[$bit\\\].mux/mux"]] != "NULL" } { incr bit } {
  lappend mux_insts $mux
}
if { [llength $mux_insts] == 0 } {
  error "b0: no pick mux scheduler_unit.hook_pick\[0\].mux/mux in the database"
}
set figures {}
dict set figures before worst [b0_slack]
dict set figures before pick [b0_slack -through [b0_pins $mux_insts Y]]
dict set figures before pointer [b0_slack -through [get_pins scheduler_unit.hook_select_unit/pointer_gate/Y]]

set ::b0_spare_map $::env(RESULTS)/spare_cells.tsv
source $project/eco/b0_change.tcl

# the changed nets get parasitics of their own
switch $parasitics {
  spef {
    dict for {net unused} $changed_nets {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  global_routing {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
}

set worst [b0_worst]
dict set figures after worst [expr { [llength $worst] == 0 ? "unconstrained" : [format %.1f [lindex $worst 0]] }]
dict set figures after pick [b0_slack -through [b0_pins $mux_insts Y]]
dict set figures after pointer [b0_slack -through [get_pins scheduler_unit.hook_select_unit/pointer_gate/Y]]
dict set figures after select [b0_slack -through [get_nets [$select getName]]]
dict set figures after sticky [b0_slack -to [get_pins [$sticky getName]/D]]
dict set figures after bit12 [b0_slack -through [get_nets [$bit12 getName]]]

# stops: a negative worst slack, a hook path without a result, or a changed
# net that carries logic and is not timed. A net left on a tie, or with no
# load, has nothing to time.
set check_name [expr { $check eq "max" ? "setup" : "hold" }]
set failures {}
if { [llength $worst] == 0 } {
  lappend failures "no $check_name path at all"
} elseif { [lindex $worst 0] < 0 } {
  lappend failures [format "worst %s slack %.1f ps at %s" $check_name {*}$worst]
}
foreach {label key} {"pick loop" pick "pointer load enable" pointer "priority select" select "sticky flop" sticky "STATUS bit 12 read" bit12} {
  if { [dict get $figures after $key] eq "unconstrained" } {
    lappend failures "no $check_name result for the $label"
  }
}
set timed_nets 0
set idle_nets {}
dict for {net unused} $changed_nets {
  set tied 0
  set loaded 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set tied 1
    } elseif { [$iterm isInputSignal] } {
      set loaded 1
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      set loaded 1
    }
  }
  if { $tied || !$loaded } {
    lappend idle_nets [$net getName]
    continue
  }
  if { [llength [b0_worst -through [get_nets [$net getName]]]] == 0 } {
    lappend failures "no $check_name result through the changed net [$net getName]"
  } else {
    incr timed_nets
  }
}

report_checks -through [get_nets [$select getName]] -path_delay $check -fields {fanout cap slew} -digits 1
report_checks -to [get_pins [$sticky getName]/D] -path_delay $check -fields {fanout cap slew} -digits 1

# the trial netlist, for simulation against the B0 RTL
if { [info exists ::env(NETLIST)] && $::env(NETLIST) ne "" } {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
  puts "b0: trial netlist in $::env(NETLIST)"
}

set lines {}
lappend lines [format "trial B0 at the %s corner (%s slack, ps), parasitics from %s" $corner [expr { $check eq "max" ? "setup" : "hold" }] $parasitics]
lappend lines [format "  %-44s %10s %10s" figure A0 B0]
foreach {label key} {"worst slack" worst "pick loop, through the hook muxes" pick "pointer load enable" pointer} {
  lappend lines [format "  %-44s %10s %10s" $label [dict get $figures before $key] [dict get $figures after $key]]
}
foreach {label key} {"priority select" select "sticky flop" sticky "STATUS bit 12 read" bit12} {
  lappend lines [format "  %-44s %10s %10s" $label - [dict get $figures after $key]]
}
lappend lines "  spares: $gate_count gate[expr { $gate_count == 1 ? "" : "s" }], $flop_count flop[expr { $flop_count == 1 ? "" : "s" }]: [lmap inst [concat $used_gates $used_flops] {$inst getName}]"
foreach entry [lsort -real -decreasing -index 0 [b0_connection_lengths]] {
  lappend lines [format "  new connection %6.1f um  %s on %s" {*}$entry]
}
lappend lines "  changed nets: [dict size $changed_nets], $timed_nets timed, [llength $idle_nets] on ties or without a load: $idle_nets"
if { [llength $worst] } {
  lappend lines [format "  worst %s endpoint %s" $check_name [lindex $worst 1]]
}
foreach failure $failures {
  lappend lines "  FAILED: $failure"
}
puts [join $lines \n]
if { [info exists ::env(REPORT)] && $::env(REPORT) ne "" } {
  set stream [open $::env(REPORT) w]
  puts $stream [join $lines \n]
  close $stream
}
if { [llength $failures] } {
  error "b0: the trial fails at the $corner corner: [join $failures {, }]"
}
