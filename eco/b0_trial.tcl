foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set project [file dirname [file dirname [file normalize [info script]]]]

# constraints: the database's own, else the functional mode
set stem [file rootname [file tail $::env(ODB)]]
set sdc [file join $::env(RESULTS) $stem.sdc]
if { ![file exists $sdc] } {
  set ::clock_tree_built [regexp {^[4-6]_} $stem]
  set sdc $project/constraints/func.sdc
}
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics: a SPEF when one is given, else the global routes of a database
# that has them and no detailed routing, else placement
set detail_routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set detail_routed 1
    break
  }
}
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  set parasitics spef
} elseif { [info exists ::env(PARASITICS)] && $::env(PARASITICS) ne "" } {
  set parasitics $::env(PARASITICS)
} elseif { [grt::have_routes] && !$detail_routed } {
  set parasitics global_routing
} else {
  set parasitics placement
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    if { ![grt::have_routes] } {
      error "b0: global routing parasitics asked for, but $::env(ODB) holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  spef {
    # the changed nets get placement estimates later, which need the
    # estimator set up before the SPEF is read
    estimate_parasitics -placement
    read_spef $::env(SPEF)
  }
  default {
    error "b0: parasitics $parasitics is none of placement, global_routing or a SPEF"
  }
}
puts "b0: database $::env(ODB), constraints $sdc, parasitics [expr { $parasitics eq "spef" ? "from $::env(SPEF)" : "from $parasitics" }]"

# netlist walking
set registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    dict set registers [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register { name } {
  global registers
  if { ![dict exists $registers $name] } {
    error "b0: no register $name"
  }
  return [dict get $registers $name]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sequential { inst } {
  return [expr { $inst != "NULL" && ([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]) }]
}

proc buffer_or_inverter { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net { inst name } {
  return [[$inst findITerm $name] getNet]
}

# the net that a chain of buffers and inverters starts from, with its
# inversion; repair puts such chains on any net
proc origin { net } {
  set inverted 0
  while { [set inst [driver $net]] != "NULL" && [buffer_or_inverter $inst] } {
    set inverted [expr { $inverted ^ [string match INV* [[$inst getMaster] getName]] }]
    set net [output_net $inst A]
  }
  return [list $net $inverted]
}

# the same signal nearest its driver, back through buffers and inverter pairs
proc driver_side { net } {
  set found $net
  set inverted 0
  while { [set inst [driver $net]] != "NULL" && [buffer_or_inverter $inst] } {
    set inverted [expr { $inverted ^ [string match INV* [[$inst getMaster] getName]] }]
    set net [output_net $inst A]
    if { !$inverted } {
      set found $net
    }
  }
  return $found
}

# nets reached from a net through buffers and inverters, with their inversion
proc copies { net } {
  set found [list [list $net 0]]
  for { set index 0 } { $index < [llength $found] } { incr index } {
    lassign [lindex $found $index] member inverted
    foreach iterm [$member getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [buffer_or_inverter $inst] } {
        lappend found [list [[$inst getFirstOutput] getNet] \
          [expr { $inverted ^ [string match INV* [[$inst getMaster] getName]] }]]
      }
    }
  }
  return $found
}

# the copy of a net with the wanted inversion, or none
proc copy_of { net inverted } {
  foreach copy [copies $net] {
    if { [lindex $copy 1] == $inverted } {
      return [lindex $copy 0]
    }
  }
  return NULL
}

# a flop's output in true polarity (the scan flops have QN only)
proc register_output { name } {
  return [copy_of [output_net [register $name] QN] 1]
}

proc register_output_low { name } {
  return [output_net [register $name] QN]
}

# spare cells from the map, taken nearest first
set spares {}
set stream [open [file join $::env(RESULTS) spare_cells.tsv]]
gets $stream
while { [gets $stream line] >= 0 } {
  lassign [split $line \t] cluster name master
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "b0: spare $name of the map is not in the database"
  }
  if { [regexp {^(INV|NAND2|NOR2|AOI22|SDFH)x1} $master -> kind] } {
    lappend spares [list [string tolower $kind] $inst]
  }
}
close $stream
set used_gates {}
set used_flops {}

proc unused_spare { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] > 1 && ![[$inst getMaster] isSequential] } {
      return 0
    }
    if { [$iterm isInputSignal] && ![string match CLK [[$iterm getMTerm] getName]] && $net != "NULL"
         && ![regexp {^spare_.*_(low|high)_} [$net getName]] && [[$iterm getMTerm] getName] ni {SE SI} } {
      return 0
    }
  }
  return 1
}

proc take { kinds x y } {
  global spares used_gates used_flops dbu
  set best NULL
  set best_distance 1e9
  foreach spare $spares {
    lassign $spare kind inst
    if { $kind ni $kinds || $inst in $used_gates || $inst in $used_flops || ![unused_spare $inst] } {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr { hypot($ix / double($dbu) - $x, $iy / double($dbu) - $y) + ($kind eq [lindex $kinds 0] ? 0 : 2) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "b0: no spare $kinds left"
  }
  # spare gates are dont_touch until they are wired
  $best setDoNotTouch 0
  if { [[$best getMaster] isSequential] } {
    lappend used_flops $best
  } else {
    lappend used_gates $best
  }
  return $best
}

# wiring by odb; a pin that takes logic leaves its tie
set touched {}
set hooked {}
proc hook { inst pin net } {
  global touched hooked
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    dict set touched [$iterm getNet] 1
  }
  dict set touched $net 1
  lappend hooked $iterm
  $iterm disconnect
  $iterm connect $net
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] b0_$name]
}

proc gate { kinds x y name inputs } {
  set inst [take $kinds $x $y]
  set output [new_net $name]
  hook $inst Y $output
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  return $output
}

proc inverter { x y name input } {
  set inst [take {inv nand2 nor2} $x $y]
  set output [new_net $name]
  hook $inst Y $output
  hook $inst A $input
  return $output
}

# the driver of a net moves onto a new net, which the net's loads then leave
proc cut { net name } {
  global touched
  set moved [new_net $name]
  set iterm [[driver $net] getFirstOutput]
  $iterm disconnect
  $iterm connect $moved
  dict set touched $net 1
  dict set touched $moved 1
  return $moved
}

proc location { net } {
  set inst [driver $net]
  lassign [$inst getLocation] x y
  global dbu
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# cell functions for the logic check
set functions {
  INV {!A} BUF {A} HB1 {A} TIEHI {1} TIELO {0}
  NAND2 {!(A&&B)} NOR2 {!(A||B)} AND2 {A&&B} OR2 {A||B} AND3 {A&&B&&C} OR3 {A||B||C}
  NAND3 {!(A&&B&&C)} NOR3 {!(A||B||C)} AND4 {A&&B&&C&&D} OR4 {A||B||C||D}
  AND5 {A&&B&&C&&D&&E} XOR2 {A^B} XNOR2 {!(A^B)}
  AO21 {(A1&&A2)||B} AOI21 {!((A1&&A2)||B)} OA21 {(A1||A2)&&B} OAI21 {!((A1||A2)&&B)}
  OA211 {(A1||A2)&&B&&C} AO22 {(A1&&A2)||(B1&&B2)} AOI22 {!((A1&&A2)||(B1&&B2))}
  OA22 {(A1||A2)&&(B1||B2)} OAI22 {!((A1||A2)&&(B1||B2))} AO211 {(A1&&A2)||B||C}
  OA222 {(A1||A2)&&(B1||B2)&&(C1||C2)} OA33 {(A1||A2||A3)&&(B1||B2||B3)}
  AOI211 {!((A1&&A2)||B||C)} OAI211 {!((A1||A2)&&B&&C)} NAND4 {!(A&&B&&C&&D)} NOR4 {!(A||B||C||D)}
  NAND5 {!(A&&B&&C&&D&&E)} NOR5 {!(A||B||C||D||E)} OR5 {A||B||C||D||E}
  AO31 {(A1&&A2&&A3)||B} AOI31 {!((A1&&A2&&A3)||B)} OA31 {(A1||A2||A3)&&B1} OAI31 {!((A1||A2||A3)&&B)}
  AO32 {(A1&&A2&&A3)||(B1&&B2)} AOI32 {!((A1&&A2&&A3)||(B1&&B2))} AO33 {(A1&&A2&&A3)||(B1&&B2&&B3)}
  AOI33 {!((A1&&A2&&A3)||(B1&&B2&&B3))} OAI33 {!((A1||A2||A3)&&(B1||B2||B3))}
  OAI32 {!((A1||A2||A3)&&(B1||B2))} OA221 {(A1||A2)&&(B1||B2)&&C} OAI221 {!((A1||A2)&&(B1||B2)&&C)}
  AO221 {(A1&&A2)||(B1&&B2)||C} AOI221 {!((A1&&A2)||(B1&&B2)||C)} AO222 {(A1&&A2)||(B1&&B2)||(C1&&C2)}
  AOI222 {!((A1&&A2)||(B1&&B2)||(C1&&C2))} OAI222 {!((A1||A2)&&(B1||B2)&&(C1||C2))} MAJ {(A&&B)||(A&&C)||(B&&C)}
}

proc value { net } {
  global values functions
  if { [dict exists $values $net] } {
    return [dict get $values $net]
  }
  set inst [driver $net]
  if { $inst == "NULL" || [sequential $inst] } {
    error "b0: logic check reached [$net getName], which is no input of the check"
  }
  regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> cell
  if { ![dict exists $functions $cell] } {
    error "b0: logic check has no function for [[$inst getMaster] getName]"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend pins [[$iterm getMTerm] getName] [value [$iterm getNet]]
    }
  }
  set result [expr [regsub -all {\m([A-E][1-3]?)\M} [dict get $functions $cell] {[dict get $pins \1]}]]
  set result [expr { $result ? 1 : 0 }]
  dict set values $net $result
  return $result
}

# every assignment of the inputs, with a check run on each
proc each_assignment { inputs script } {
  global values
  set count [llength $inputs]
  for { set code 0 } { $code < (1 << $count) } { incr code } {
    set values {}
    for { set bit 0 } { $bit < $count } { incr bit } {
      dict set values [lindex $inputs $bit] [expr { ($code >> $bit) & 1 }]
    }
    uplevel 1 $script
  }
}

proc bit { net } {
  global values
  return [dict get $values $net]
}

# worst setup slack of the paths through some nets
proc worst_through { nets } {
  set found {}
  foreach net $nets {
    set sta_net [get_nets -quiet [$net getName]]
    if { $sta_net eq "" } {
      error "b0: timing finds no net [$net getName]"
    }
    lappend found $sta_net
  }
  set ends [find_timing_paths -through $found -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    return unconstrained
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc worst_to { insts } {
  return [worst_through [lmap inst $insts {[$inst findITerm D] getNet}]]
}

# pick: the encoded pick ends in the pick register's ring field, and the
# round-robin tree leaves through its root nets alone
set ring_bits 0
while { ![catch { register scheduler_unit.s3_ring_q\[$ring_bits\] }] } {
  incr ring_bits
}
set roots {}
for { set bit 0 } { $bit < $ring_bits } { incr bit } {
  lassign [origin [[[register scheduler_unit.s3_ring_q\[$bit\]] findITerm D] getNet]] net inverted
  lappend roots $bit $net $inverted
}

set tree {}
set pending {}
foreach {bit net inverted} $roots {
  lappend pending [driver $net]
}
while { [llength $pending] } {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $tree $inst] } {
    continue
  }
  dict set tree $inst 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set source [driver [$iterm getNet]]
      if { $source != "NULL" && ![sequential $source] } {
        lappend pending $source
      }
    }
  }
}

proc register_sources { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set inst [driver $net]
    if { $inst == "NULL" } {
      continue
    }
    if { [sequential $inst] } {
      lappend found [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {}]
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# cut nets: a root, or both inputs of a NOR2 root whose inputs also leave
set root_nets {}
foreach {bit net inverted} $roots {
  lappend root_nets $net
}
set cuts {}
set any_found_exits {}
dict for {inst unused} $tree {
  set net [[$inst getFirstOutput] getNet]
  if { $net in $root_nets || [sequential [driver [lindex [origin $net] 0]]] } {
    continue
  }
  set leaving 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![dict exists $tree [$iterm getInst]] } {
      set leaving 1
    }
  }
  if { !$leaving } {
    continue
  }
  set sources [register_sources $net]
  if { [lsearch -not -regexp $sources {^scheduler_unit\.pointer\[}] < 0 } {
    continue
  }
  if { [lsearch -not -regexp $sources {^slices\[[0-9]+\]\.slice\.ready_q$}] < 0 } {
    lappend any_found_exits $net
    continue
  }
  set parent ""
  foreach {bit root inverted} $roots {
    set root_driver [driver $root]
    if { ![regexp {^NOR2} [[$root_driver getMaster] getName]] } {
      continue
    }
    foreach pin {A B} {
      if { $net in [lmap copy [copies [driver_side [output_net $root_driver $pin]]] {lindex $copy 0}] } {
        set parent $bit
      }
    }
  }
  if { $parent eq "" } {
    error "b0: pick tree net [$net getName] leaves the tree outside its roots"
  }
}

# a NOR2 root is cut at its inputs when they also have loads of their own;
# buffered inputs are cut at their driver side, so that every branch follows
foreach {bit root inverted} $roots {
  set root_driver [driver $root]
  set pair 0
  if { [regexp {^NOR2} [[$root_driver getMaster] getName]] } {
    set a [driver_side [output_net $root_driver A]]
    set b [driver_side [output_net $root_driver B]]
    foreach copy [concat [copies $a] [copies $b]] {
      foreach iterm [[lindex $copy 0] getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && ![dict exists $tree $inst] && $inst != $root_driver && ![buffer_or_inverter $inst] } {
          set pair 1
        }
      }
    }
  }
  if { $pair } {
    dict set cuts $bit [list pair $a $b $inverted]
  } else {
    dict set cuts $bit [list root $root $inverted]
  }
}

# loads of a signal past its buffers and inverters, with their output nets
proc gates_after { net } {
  set found {}
  foreach copy [copies $net] {
    foreach iterm [[lindex $copy 0] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![buffer_or_inverter $inst] && ![sequential $inst] && [$inst getFirstOutput] != "NULL" } {
        lappend found [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# any found: the gate after the tree's exits that is high exactly when a
# ring's ready flop is set, checked with no ring, each ring alone and random
# sets of rings ready
set ready_low {}
foreach name [lsort -dictionary [dict keys $registers]] {
  if { [regexp {^slices\[[0-9]+\]\.slice\.ready_q$} $name] } {
    lappend ready_low [register_output_low $name]
  }
}
set ready_cases [list {}]
foreach ready $ready_low {
  lappend ready_cases [list $ready]
}
expr { srand(11) }
for { set index 0 } { $index < 16 } { incr index } {
  set ready_case {}
  foreach ready $ready_low {
    if { rand() < 0.1 } {
      lappend ready_case $ready
    }
  }
  lappend ready_cases $ready_case
}

proc any_found_function { net } {
  global values ready_low ready_cases
  foreach ready_case $ready_cases {
    set values {}
    foreach ready $ready_low {
      dict set values $ready [expr { $ready ni $ready_case }]
    }
    if { [catch { value $net } result] || $result != ([llength $ready_case] > 0) } {
      return 0
    }
  }
  return 1
}

set any_found {}
foreach exit $any_found_exits {
  foreach net [gates_after $exit] {
    if { ![dict exists $tree [driver $net]] && $net ni $any_found && [any_found_function $net] } {
      lappend any_found $net
    }
  }
}

# pick valid: the gates of the withhold flop and any found, told apart by
# their function
set withhold_low [register_output_low scheduler_unit.withhold]
set pick_valid {}
set pick_valid_low {}
foreach net [gates_after $withhold_low] {
  set inputs {}
  foreach iterm [[driver $net] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [lindex [origin [$iterm getNet]] 0]
    }
  }
  if { [llength $any_found] != 1 || [lsort $inputs] ne [lsort [list $withhold_low $any_found]] } {
    continue
  }
  set table {}
  each_assignment [list $withhold_low $any_found] {
    lappend table [expr { [value $net] == ([bit $withhold_low] && [bit $any_found]) }]
  }
  switch -- [lsort -unique $table] {
    1 { lappend pick_valid $net }
    0 { lappend pick_valid_low $net }
  }
}
if { [llength $any_found] != 1 || [llength $pick_valid] != 1 || [llength $pick_valid_low] != 1 } {
  error "b0: pick valid not found once (withhold and the tree's any-found net): [llength $any_found] any found,\
    [llength $pick_valid] pick valid and [llength $pick_valid_low] of its complement"
}
set any_found [lindex $any_found 0]
set pick_valid [lindex $pick_valid 0]
set pick_valid_low [lindex $pick_valid_low 0]

# released ring, its direction, the release strobe and the egress credit
set strobe_low [register_output_low tracker_unit.strobe_q]
set direction [register_output tracker_unit.strobe_dir]
set direction_low [register_output_low tracker_unit.strobe_dir]
set credit_low [list [register_output_low scheduler_unit.credit_q\[0\]] [register_output_low scheduler_unit.credit_q\[1\]]]
set released {}
set released_low {}
for { set bit 0 } { $bit < $ring_bits } { incr bit } {
  lappend released [register_output tracker_unit.strobe_ring\[$bit\]]
  lappend released_low [register_output_low tracker_unit.strobe_ring\[$bit\]]
}
foreach net [concat $direction $released] {
  if { $net == "NULL" } {
    error "b0: a released-ring register has no true-polarity copy"
  }
}

puts "b0: matched nets of the pick"
foreach {bit cut} $cuts {
  if { [lindex $cut 0] eq "root" } {
    puts [format "  ring bit %d  root %s%s" $bit [expr { [lindex $cut 2] ? "~" : "" }] [[lindex $cut 1] getName]]
  } else {
    puts [format "  ring bit %d  root %s%s = NOR2(%s, %s), both inputs also used alone" $bit \
      [expr { [lindex $cut 3] ? "~" : "" }] [[lindex $root_nets $bit] getName] [[lindex $cut 1] getName] [[lindex $cut 2] getName]]
  }
}
puts "  any found [$any_found getName], pick valid [$pick_valid getName], its complement [$pick_valid_low getName]"
puts "  release strobe (low) [$strobe_low getName], direction [$direction getName], credit (low) [join [lmap net $credit_low {$net getName}]]"
puts "  released ring [join [lmap net $released {$net getName}]]"

# pointer: its load enable appears as pick valid, its complement, and
# pick-and-valid terms in front of each bit
set pointers {}
for { set bit 0 } { $bit < $ring_bits } { incr bit } {
  lappend pointers [register scheduler_unit.pointer\[$bit\]]
}
set stops [concat $root_nets [list $any_found $pick_valid $pick_valid_low $withhold_low]]
foreach {bit cut} $cuts {
  if { [lindex $cut 0] eq "pair" } {
    lappend stops [lindex $cut 1] [lindex $cut 2]
  }
}
set stop_copies {}
foreach net $stops {
  foreach copy [copies $net] {
    dict set stop_copies [lindex $copy 0] [list $net [lindex $copy 1]]
  }
}
# the ring input of an AND2 of a pick bit and pick valid, in either pin order
proc pick_term { inst } {
  global stop_copies pick_valid
  foreach {valid ring} {B A A B} {
    set valid_net [output_net $inst $valid]
    set ring_net [output_net $inst $ring]
    if { [dict exists $stop_copies $valid_net] && [dict get $stop_copies $valid_net] eq [list $pick_valid 0]
         && [dict exists $stop_copies $ring_net] } {
      return $ring_net
    }
  }
  return NULL
}

set enable_pins {}
foreach pointer $pointers {
  set pending [list [[$pointer findITerm D] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inst [driver $net]
    if { $inst == "NULL" || [sequential $inst] || [dict exists $stop_copies $net] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set input [$iterm getNet]
      set source [driver $input]
      if { [dict exists $stop_copies $input] } {
        lassign [dict get $stop_copies $input] origin inverted
        if { $origin == $pick_valid_low && !$inverted || $origin == $pick_valid && $inverted } {
          lappend enable_pins $iterm low
        } elseif { $origin == $pick_valid && !$inverted || $origin == $pick_valid_low && $inverted } {
          lappend enable_pins $iterm high
        } elseif { $origin == $any_found && !$inverted } {
          lappend enable_pins $iterm high
        }
      } elseif { $source != "NULL" && [regexp {^AND2} [[$source getMaster] getName]] && [set ring [pick_term $source]] != "NULL" } {
        lappend enable_pins $iterm [list term $ring]
      } elseif { $source != "NULL" && ![sequential $source] } {
        lappend pending $input
      }
    }
  }
}

# status: completions returned as unsupported request, the STATUS write
# strobe and decode, the reset, and the read of bit 12 ahead of the held response
set status_bit 12
set fail_low NULL
set pending [list [[[register registers.xlate_fail_count\[0\]] findITerm D] getNet]]
while { [llength $pending] && $fail_low == "NULL" } {
  set inst [driver [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $inst == "NULL" || [sequential $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set sources [register_sources [$iterm getNet]]
    if { [regexp {^X(N)?OR2} [[$inst getMaster] getName]] && [lsearch -not -regexp $sources {^tracker_unit\.}] < 0 } {
      set fail_low [$iterm getNet]
    } else {
      lappend pending [$iterm getNet]
    }
  }
}
set completion_high [register_output tracker_unit.completion\[7\]]
set release_status [register registers.status_release]
set write_status NULL
set status_selected NULL
set reset NULL
set release_gate [driver [driver_side [[$release_status findITerm D] getNet]]]
foreach iterm [$release_gate getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set sources [register_sources [$iterm getNet]]
  if { [lsearch -regexp $sources {^core_reset\.}] >= 0 && [llength $sources] <= 2 } {
    set reset [$iterm getNet]
  }
}
foreach iterm [[driver [driver_side [output_net $release_gate A2]]] getITerms] {
  if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
    continue
  }
  set input [driver_side [$iterm getNet]]
  set source [driver $input]
  if { $source != "NULL" && [regexp {^AND2} [[$source getMaster] getName]] } {
    set write_status $input
    foreach pin {A B} {
      set sources [register_sources [output_net $source $pin]]
      if { [lsearch -not -regexp $sources {^node\.address\[}] < 0 } {
        set status_selected [driver_side [output_net $source $pin]]
      }
    }
  }
}
set data_low [register_output_low node.data\[$status_bit\]]
set data [copy_of $data_low 1]
set held [register registers.held_data\[$status_bit\]]
set read_low NULL
set pending [list [[$held findITerm D] getNet]]
while { [llength $pending] && $read_low == "NULL" } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inst [driver $net]
  if { $inst == "NULL" || [sequential $inst] } {
    continue
  }
  set sources [register_sources $net]
  if { [lsearch -exact $sources registers.hit_count\[$status_bit\]] >= 0 && [lsearch -regexp $sources {^(node\.data|registers\.held_data)}] < 0 } {
    set read_low $net
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
}
foreach {label net} [list "unsupported-request event (low)" $fail_low "write strobe" $write_status \
    "STATUS selected" $status_selected reset $reset "register read (low)" $read_low] {
  if { $net == "NULL" } {
    error "b0: $label net not found"
  }
}
puts "b0: matched nets of the status bit"
puts "  translation failure (low) [$fail_low getName], completion status bit 7 [$completion_high getName]"
puts "  STATUS write strobe [$write_status getName], STATUS selected [$status_selected getName], reset [$reset getName]"
puts "  write data bit $status_bit (low) [$data_low getName], register read of bit $status_bit (low) [$read_low getName]"

# polarity of the two status nets, on random values of their other inputs
proc free_inputs { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set inst [driver $net]
    if { $inst == "NULL" || [sequential $inst] } {
      lappend found $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $found
}

proc samples { net fixed count } {
  global values
  set inputs [free_inputs $net]
  set results {}
  expr { srand(7) }
  for { set index 0 } { $index < $count } { incr index } {
    set values {}
    foreach input $inputs {
      dict set values $input [expr { int(rand() * 2) }]
    }
    dict for {input value} $fixed {
      dict set values $input $value
    }
    lappend results [value $net]
  }
  return [lsort -unique $results]
}

set success [dict create [register_output_low tracker_unit.completion\[6\]] 1 [register_output_low tracker_unit.completion\[7\]] 1]
if { [samples $fail_low $success 64] ne "1" } {
  error "b0: [$fail_low getName] is not low on a successful completion"
}
proc address { value } {
  set fixed {}
  for { set bit 0 } { $bit < 16 } { incr bit } {
    dict set fixed [register_output_low node.address\[$bit\]] [expr { !(($value >> $bit) & 1) }]
  }
  return $fixed
}
set hit_count [register_output_low registers.hit_count\[$status_bit\]]
if { [samples $read_low [dict merge [address 0x0010] [dict create $hit_count 0]] 32] ne "0"
     || [samples $read_low [dict merge [address 0x0010] [dict create $hit_count 1]] 32] ne "1"
     || [samples $read_low [address 0x0002] 32] ne "1"
     || [samples $status_selected [address 0x0002] 4] ne "1"
     || [samples $status_selected [address 0x0003] 4] ne "0" } {
  error "b0: register read of bit $status_bit or the STATUS decode does not behave as a read mux"
}

# timing before
set report {}
proc timing { label } {
  global report cuts pointers
  set nets {}
  foreach {bit cut} $cuts {
    lappend nets {*}[lrange $cut 1 end-1]
  }
  set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  dict set report $label wns [format %.1f [get_property [lindex $worst 0] slack]]
  dict set report $label tns [format %.1f [total_negative_slack -max]]
  dict set report $label pick [worst_through $nets]
  dict set report $label pointer [worst_to $pointers]
}
timing before

# global routing follows the changed nets from here on
if { $parasitics eq "global_routing" } {
  global_route -start_incremental
}

# logic of the pointer before the change, over the inputs of its cone
proc pointer_inputs { pointer } {
  global stop_copies
  set inputs {}
  set pending [list [[$pointer findITerm D] getNet]]
  set seen {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set inst [driver $net]
    if { [dict exists $stop_copies $net] } {
      lappend inputs [lindex [dict get $stop_copies $net] 0]
      continue
    }
    if { $inst == "NULL" || [sequential $inst] } {
      lappend inputs $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort -unique $inputs]
}
set pointer_tables {}
foreach pointer $pointers {
  set inputs [pointer_inputs $pointer]
  set table {}
  each_assignment $inputs {
    lappend table [value [[$pointer findITerm D] getNet]]
  }
  dict set pointer_tables $pointer [list $inputs $table]
}

# change 1: released ring wins the next pick, near the pick register
lassign [location [lindex $root_nets 0]] pick_x pick_y
set credit_ok [gate aoi22 $pick_x $pick_y released_credit [list A1 $direction A2 [lindex $credit_low 1] B1 $direction_low B2 [lindex $credit_low 0]]]
set credit_missing [inverter $pick_x $pick_y released_credit_low $credit_ok]
set select [gate nor2 $pick_x $pick_y priority [list A $strobe_low B $credit_missing]]
set select_low [inverter $pick_x $pick_y priority_low $select]

# each cut net is driven by the mux; a pair's second input is held low
set round_robins {}
foreach {bit cut} $cuts {
  set ring_high [lindex $released $bit]
  set ring_low [lindex $released_low $bit]
  if { [lindex $cut 0] eq "root" } {
    lassign $cut kind net inverted
    set wanted [expr { $inverted ? $ring_low : $ring_high }]
  } else {
    lassign $cut kind net second inverted
    set wanted [expr { $inverted ? $ring_high : $ring_low }]
    set round_robin [cut $second round_robin_${bit}_second]
    dict lappend round_robins $bit $round_robin
    set masked [gate nand2 $pick_x $pick_y masked_$bit [list A $round_robin B $select_low]]
    set masked_high [take {inv nand2 nor2} $pick_x $pick_y]
    hook $masked_high Y $second
    hook $masked_high A $masked
  }
  set round_robin [cut $net round_robin_$bit]
  dict lappend round_robins $bit $round_robin
  set mux [gate aoi22 $pick_x $pick_y mux_$bit [list A1 $select A2 $wanted B1 $select_low B2 $round_robin]]
  set mux_high [take {inv nand2 nor2} $pick_x $pick_y]
  hook $mux_high Y $net
  hook $mux_high A $mux
}

# the pointer keeps its value during a priority pick
set load_low [gate nand2 $pick_x $pick_y pointer_load_low [list A $pick_valid B $select_low]]
set load [inverter $pick_x $pick_y pointer_load $load_low]
foreach {iterm use} $enable_pins {
  switch [lindex $use 0] {
    low { hook [$iterm getInst] [[$iterm getMTerm] getName] $load_low }
    high { hook [$iterm getInst] [[$iterm getMTerm] getName] $load }
    term {
      set ring [lindex $use 1]
      lassign [dict get $stop_copies $ring] origin inverted
      set ring_low [copy_of $origin [expr { !$inverted }]]
      if { $ring_low == "NULL" } {
        set ring_low [inverter $pick_x $pick_y pointer_ring_low_[llength $used_gates] $ring]
      }
      set term [gate nor2 $pick_x $pick_y pointer_term_[llength $used_gates] [list A $ring_low B $load_low]]
      hook [$iterm getInst] [[$iterm getMTerm] getName] $term
    }
  }
}
set change_one_gates [llength $used_gates]

# change 2: sticky unsupported-request bit, read as STATUS bit 12; the flop
# holds the bit inverted, since the spare flops have QN only
lassign [location $fail_low] x y
set unsupported [gate nor2 $x $y unsupported [list A $fail_low B $completion_high]]
lassign [location $read_low] x y
# the flop's output stays on its scan chain
set flop [take sdfh $x $y]
set sticky [output_net $flop QN]
if { $data == "NULL" } {
  set data [inverter $x $y write_data_$status_bit $data_low]
}
set kept [gate aoi22 $x $y unsupported_kept [list A1 $write_status A2 $data B1 $reset B2 $reset]]
set next_low [gate aoi22 $x $y unsupported_next_low [list A1 $sticky A2 $kept B1 $unsupported B2 $unsupported]]
hook $flop D $next_low
set read_high [cut $read_low register_read_$status_bit]
set read [inverter $x $y register_read_high $read_high]
set read_gate [take aoi22 $x $y]
hook $read_gate Y $read_low
foreach {pin net} [list A1 $sticky A2 $status_selected B1 $read B2 $read] {
  hook $read_gate $pin $net
}

# the round-robin nets are free inputs of the pick check, which holds only
# while none of them depends on a net that the change drives
set driven {}
foreach inst $used_gates {
  dict set driven [[$inst getFirstOutput] getNet] 1
}
foreach {bit sources} $round_robins {
  foreach source $sources {
    set pending [list $source]
    set seen {}
    while { [llength $pending] } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      if { [dict exists $driven $net] } {
        error "b0: round-robin net [$source getName] of ring bit $bit depends on [$net getName], which the change drives"
      }
      set inst [driver $net]
      if { $inst == "NULL" || [sequential $inst] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
}

# logic check of every changed cone
set failures 0
proc expect { condition message } {
  global failures values
  if { ![uplevel 1 [list expr $condition]] } {
    incr failures
    if { $failures <= 5 } {
      puts "b0: logic check failed: $message ([lmap {net value} $values {list [$net getName] $value}])"
    }
  }
}

proc priority {} {
  global strobe_low direction_low credit_low
  set credit [expr { [bit $direction_low] ? ![bit [lindex $credit_low 0]] : ![bit [lindex $credit_low 1]] }]
  return [expr { ![bit $strobe_low] && $credit }]
}

set control [concat [list $strobe_low $direction_low] $credit_low]
foreach {bit cut} $cuts {
  set sources [dict get $round_robins $bit]
  set ring_low [lindex $released_low $bit]
  set s3_d [[[register scheduler_unit.s3_ring_q\[$bit\]] findITerm D] getNet]
  set inverted [lindex $cut end]
  each_assignment [concat $control [list $ring_low] $sources] {
    if { [llength $sources] == 1 } {
      set round_robin [expr { [bit [lindex $sources 0]] ^ $inverted }]
    } else {
      set round_robin [expr { !([bit [lindex $sources 0]] || [bit [lindex $sources 1]]) ^ $inverted }]
    }
    set wanted [expr { [priority] ? ![bit $ring_low] : $round_robin }]
    expect { [value $s3_d] == $wanted } "pick ring bit $bit"
  }
}

foreach pointer $pointers {
  lassign [dict get $pointer_tables $pointer] inputs table
  set d [[$pointer findITerm D] getNet]
  each_assignment [concat $inputs $control] {
    set valid -1
    if { [dict exists $values $withhold_low] && [dict exists $values $any_found] } {
      set valid [expr { [bit $withhold_low] && [bit $any_found] }]
    }
    if { [dict exists $values $pick_valid] && $valid >= 0 && [bit $pick_valid] != $valid
         || [dict exists $values $pick_valid_low] && $valid >= 0 && [bit $pick_valid_low] == $valid
         || [dict exists $values $pick_valid] && [dict exists $values $pick_valid_low] && [bit $pick_valid_low] == [bit $pick_valid] } {
      continue
    }
    set consistent 1
    foreach {bit cut} $cuts {
      if { [lindex $cut 0] eq "pair" && [lsearch -exact $inputs [lindex $root_nets $bit]] >= 0
           && [bit [lindex $root_nets $bit]] != !([bit [lindex $cut 1]] || [bit [lindex $cut 2]]) } {
        set consistent 0
      }
    }
    if { !$consistent } {
      continue
    }
    set reference $values
    if { [priority] } {
      foreach {net level} [list $pick_valid 0 $pick_valid_low 1 $withhold_low 0] {
        if { [dict exists $reference $net] } {
          dict set reference $net $level
        }
      }
    }
    set code 0
    foreach input $inputs index [lsearch -all $inputs *] {
      incr code [expr { [dict get $reference $input] << $index }]
    }
    set wanted [lindex $table $code]
    expect { [value $d] == $wanted } "pointer [$pointer getName]"
  }
}

set completion_low [register_output_low tracker_unit.completion\[7\]]
each_assignment [list $fail_low $completion_low $sticky $write_status $data_low $reset $status_selected $read_high] {
  set unsupported_event [expr { ![bit $fail_low] && [bit $completion_low] }]
  set cleared [expr { [bit $write_status] && ![bit $data_low] }]
  set next [expr { $unsupported_event || [bit $sticky] && !$cleared && ![bit $reset] }]
  expect { [value $next_low] == !$next } "sticky bit"
  expect { [value $read_low] == ([bit $read_high] && !([bit $sticky] && [bit $status_selected])) } "STATUS read of bit $status_bit"
}
if { $failures } {
  error "b0: $failures logic check failures"
}
puts "b0: logic check passed (pick ring bits, pointer hold, sticky bit and its read)"

# every spare pin that carries logic has left its tie
set gate_count [llength $used_gates]
set flop_count [llength $used_flops]
foreach inst [concat $used_gates $used_flops] {
  set ties 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net != "NULL" && [regexp {^spare_.*_(low|high)_} [$net getName]] } {
      incr ties
    }
  }
  set master [[$inst getMaster] getName]
  set allowed [expr { [regexp {^(NAND2|NOR2)} $master] && [regexp {^spare_} [[[$inst findITerm B] getNet] getName]] }]
  if { $ties > $allowed } {
    error "b0: [$inst getName] keeps a tie on a pin that carries logic"
  }
}

foreach inst $used_gates {
  $inst setDoNotTouch 1
}

# timing after
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  spef {
    # the SPEF does not hold the changed nets, so each of them is estimated
    # from placement by the estimator's own net command
    dict for {net unused} $touched {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}
timing after
set select_slack [worst_through [list $select $select_low]]
set status_slack [worst_to $used_flops]
set read_slack [worst_through [list $read_low]]

set nets {}
foreach {bit cut} $cuts {
  lappend nets {*}[lrange $cut 1 end-1]
}
report_checks -through [lmap net $nets {get_nets [$net getName]}] -path_delay max -fields {fanout cap slew} -digits 1

puts "b0: spares used"
foreach inst [concat $used_gates $used_flops] {
  lassign [$inst getLocation] x y
  puts [format "  %-24s %-22s (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# new wire: from each pin that the change connects to the nearest other pin
# of its net, measured in x plus y
proc center { iterm } {
  global dbu
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
set new_wire {}
foreach iterm $hooked {
  lassign [center $iterm] x y
  set nearest {}
  foreach other [[$iterm getNet] getITerms] {
    if { $other != $iterm } {
      lassign [center $other] other_x other_y
      lappend nearest [expr { abs($x - $other_x) + abs($y - $other_y) }]
    }
  }
  if { [llength $nearest] } {
    lappend new_wire [list [tcl::mathfunc::min {*}$nearest] $iterm]
  }
}
set new_wire [lsort -real -decreasing -index 0 $new_wire]
puts "b0: longest new connections (um, x plus y to the nearest pin of the net)"
foreach entry [lrange $new_wire 0 4] {
  lassign $entry length iterm
  puts [format "  %6.1f  %s/%s on %s" $length [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}
set longest [format %.1f [lindex $new_wire 0 0]]
set total [format %.1f [expr [join [lmap entry $new_wire {lindex $entry 0}] +]]]
if { $parasitics eq "global_routing" } {
  report_wire_length -net [lmap net [dict keys $touched] {$net getName}] -global_route
}

puts "b0: results at the slow corner (ps)"
puts [format "  %-40s %10s %10s" figure before after]
foreach {label key} {"worst setup slack" wns "total negative slack" tns "pick loop, through the encoded pick" pick "pick pointer" pointer} {
  puts [format "  %-40s %10s %10s" $label [dict get $report before $key] [dict get $report after $key]]
}
puts [format "  %-40s %10s %10s" "released-ring select into the mux" - $select_slack]
puts [format "  %-40s %10s %10s" "sticky bit flop" - $status_slack]
puts [format "  %-40s %10s %10s" "STATUS read of bit $status_bit" - $read_slack]
puts [format "  %-40s %10s %10s" "gates (change 1 + change 2)" - "$change_one_gates + [expr { $gate_count - $change_one_gates }]"]
puts [format "  %-40s %10s %10s" flops - $flop_count]
puts [format "  %-40s %10s %10s" "longest new connection (um)" - $longest]
puts [format "  %-40s %10s %10s" "new connections, total (um)" - $total]
if { $gate_count > 30 || $flop_count > 8 } {
  error "b0: $gate_count gates and $flop_count flops exceed the 30 gates and 8 flops of the revision"
}
