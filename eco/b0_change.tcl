# needs the A0 database loaded and ::b0_spare_map set to its spare-cell map
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the revision's budget; a caller may only tighten it
set gate_limit [expr { [info exists gate_limit] ? min($gate_limit, 30) : 30 }]
set flop_limit [expr { [info exists flop_limit] ? min($flop_limit, 8) : 8 }]

# names read from a hierarchical netlist keep the escape of their brackets
# (scheduler_unit.hook_pick\[0\].mux/mux)
proc b0_find { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc b0_inst { name } {
  set inst [b0_find $name]
  if { $inst == "NULL" } {
    error "b0: no instance $name in the database"
  }
  return $inst
}

proc b0_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "b0: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# a register keeps its RTL name, with the mapper's suffix after a dollar sign
proc b0_register { name } {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if { [[$inst getMaster] isSequential] && ($inst_name eq $name || [string first "$name\$" $inst_name] == 0) } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "b0: [llength $found] registers named $name, not 1"
  }
  return [lindex $found 0]
}

proc b0_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc b0_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

proc b0_centroid { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [b0_center $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# the ECO hooks of rtl/eco_hooks.v
set select_tie [b0_inst scheduler_unit.hook_select_unit/select_tie]
set select_inverter [b0_inst scheduler_unit.hook_select_unit/select_inv]
set pointer_gate [b0_inst scheduler_unit.hook_select_unit/pointer_gate]
set muxes {}
for { set bit 0 } { [b0_find "scheduler_unit.hook_pick\[$bit\].mux/mux"] != "NULL" } { incr bit } {
  lappend muxes [b0_find "scheduler_unit.hook_pick\[$bit\].mux/mux"]
}
if { [llength $muxes] == 0 } {
  error "b0: no pick mux scheduler_unit.hook_pick\[0\].mux/mux in the database"
}
set bit12_tie [b0_inst registers.hook_status/bit12_tie]
set event_load [b0_inst registers.hook_status/event_load]
set clear_gate [b0_inst registers.hook_status/clear_gate]

set select [b0_net $select_tie L]
set select_low [b0_net $select_inverter Y]
foreach {inst pin net} [concat [list $select_inverter A $select] [concat {*}[lmap mux $muxes {list $mux B2 $select $mux A2 $select_low}]] \
                          [list $pointer_gate B $select_low]] {
  if { [b0_net $inst $pin] != $net } {
    error "b0: [$inst getName]/$pin is not on [$net getName]"
  }
}
set event [b0_net $event_load A]
if { [$event getName] ne "hook_unsupported_event" } {
  error "b0: the event load takes [$event getName], not hook_unsupported_event"
}
set clear [b0_net $clear_gate Y]
set bit12 [b0_net $bit12_tie L]
if { [llength [$bit12 getITerms]] < 2 } {
  error "b0: STATUS bit 12 ([$bit12 getName]) has no load"
}
puts "b0: hooks found: [llength $muxes] pick muxes, select [$select getName], event [$event getName], clear [$clear getName], bit 12 [$bit12 getName]"

# the released strobe; the flops have a QN output only
set strobe_register [b0_register tracker_unit.strobe_q]
set strobe_low [b0_net $strobe_register QN]

# spare cells from the map
set spares {}
set stream [open $::b0_spare_map]
gets $stream
while { [gets $stream line] >= 0 } {
  lassign [split $line \t] cluster name master
  if { [regexp {^(INV|NAND2|NOR2|AOI22|XOR2|SDFH)x} $master -> kind] } {
    lappend spares [list [string tolower $kind] $cluster [b0_inst $name]]
  }
}
close $stream
if { [llength $spares] == 0 } {
  error "b0: no spare gate or flop in $::b0_spare_map"
}

proc b0_tie_net { net } {
  return [expr { $net != "NULL" && [regexp {^spare_.*_(low|high)_[0-9]+$} [$net getName]] }]
}

# a spare is free while its inputs sit on the ties (the flops' clock and scan
# pins aside) and its gate output drives nothing
proc b0_free { inst } {
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && !($flop && $pin in {CLK SE SI}) && ![b0_tie_net $net] } {
      return 0
    }
    if { [$iterm isOutputSignal] && !$flop && $net != "NULL" && [llength [$net getITerms]] > 1 } {
      return 0
    }
  }
  return 1
}

# a spare flop must sit on an ungated leaf: buffers and inverters only up to
# the clock port
proc b0_ungated { inst } {
  set net [b0_net $inst CLK]
  while { 1 } {
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set driver [b0_driver $net]
    if { $driver == "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [b0_net $driver A]
  }
}

set used_gates {}
set used_flops {}
proc b0_take { kind x y { cluster * } } {
  set best NULL
  set best_distance 1e9
  foreach spare $::spares {
    lassign $spare spare_kind spare_cluster inst
    if { $spare_kind ne $kind || ![string match $cluster $spare_cluster] || $inst in $::used_gates
         || $inst in $::used_flops || ![b0_free $inst] } {
      continue
    }
    if { $kind eq "sdfh" && ![b0_ungated $inst] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2.0 / $::dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $::dbu - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "b0: no free spare $kind in cluster $cluster"
  }
  if { [[$best getMaster] isSequential] } {
    lappend ::used_flops $best
  } else {
    lappend ::used_gates $best
  }
  return $best
}

proc b0_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

# wiring; every net that gains or loses a pin is kept for routing
set changed_nets {}
set connections {}
proc b0_touch { net } {
  if { $net != "NULL" } {
    dict set ::changed_nets $net 1
  }
}

# odb refuses to rewire a dont_touch cell or net, so the mark is lifted
# around each change and put back
proc b0_rewire { iterm net } {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marks [list $inst [$inst isDoNotTouch]]
  foreach held [list $old $net] {
    if { $held != "NULL" } {
      lappend marks $held [$held isDoNotTouch]
    }
  }
  foreach {object mark} $marks {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  if { $net != "NULL" } {
    $iterm connect $net
  }
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
}

proc b0_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  b0_touch [$iterm getNet]
  b0_touch $net
  b0_rewire $iterm $net
  lappend ::connections $iterm
}

proc b0_new_net { name } {
  set net [odb::dbNet_create $::block b0_$name]
  b0_touch $net
  return $net
}

# A new connection longer than 60 um (x plus y) goes through an even number
# of spare inverters, the first beside its driver and each next one an
# equal share of the rest of the way on, and the copy is returned. A spare
# INVx1 reaches the 0.32 ns slew limit at SS near 25 fF, about 120 um of
# routed wire, and a cluster can sit 30 um off the line.
set repeat_step 60.0
set repeaters {}
proc b0_repeat { net x y label } {
  set driver [b0_driver $net]
  if { $driver == "NULL" } {
    error "b0: [$net getName] has no cell driving it"
  }
  lassign [b0_location $driver] from_x from_y
  set distance [expr { abs($x - $from_x) + abs($y - $from_y) }]
  set count [expr { $distance > $::repeat_step ? 2 * int(ceil($distance / (2 * $::repeat_step))) : 0 }]
  for { set index 0 } { $index < $count } { incr index } {
    set share [expr { $index ? 1.0 / ($count + 1 - $index) : 0.0 }]
    set inverter [b0_take inv [expr { $from_x + $share * ($x - $from_x) }] [expr { $from_y + $share * ($y - $from_y) }]]
    lassign [b0_location $inverter] from_x from_y
    set copy [b0_new_net ${label}_repeat_$index]
    b0_connect $inverter A $net
    b0_connect $inverter Y $copy
    set net $copy
  }
  dict set ::repeaters $label $count
  return $net
}

# cell functions for the logic check
set functions {
  INV {!A} BUF {A} HB1 {A} HB2 {A} HB3 {A} HB4 {A} TIEHI {1} TIELO {0}
  NAND2 {!(A&&B)} NOR2 {!(A||B)} AND2 {A&&B} OR2 {A||B} AND3 {A&&B&&C} OR3 {A||B||C}
  NAND3 {!(A&&B&&C)} NOR3 {!(A||B||C)} XOR2 {A^B} XNOR2 {!(A^B)}
  AO21 {(A1&&A2)||B} AOI21 {!((A1&&A2)||B)} OA21 {(A1||A2)&&B} OAI21 {!((A1||A2)&&B)}
  AO22 {(A1&&A2)||(B1&&B2)} AOI22 {!((A1&&A2)||(B1&&B2))} OA22 {(A1||A2)&&(B1||B2)} OAI22 {!((A1||A2)&&(B1||B2))}
  AO211 {(A1&&A2)||B||C} AOI211 {!((A1&&A2)||B||C)} OA211 {(A1||A2)&&B&&C} OAI211 {!((A1||A2)&&B&&C)}
  AO32 {(A1&&A2&&A3)||(B1&&B2)} AOI32 {!((A1&&A2&&A3)||(B1&&B2))}
  AO221 {(A1&&A2)||(B1&&B2)||C} AOI221 {!((A1&&A2)||(B1&&B2)||C)}
}
set expressions {}
dict for {cell function} $functions {
  dict set expressions $cell [regsub -all {\m([A-E][1-3]?)\M} $function {$\1}]
}

# a net's value from its driver's function, given values of some nets
proc b0_value { net } {
  upvar #0 values values
  if { [dict exists $values $net] } {
    return [dict get $values $net]
  }
  set inst [b0_driver $net]
  if { $inst == "NULL" || [[$inst getMaster] isSequential] } {
    error "b0: logic check reached [$net getName], which is no input of the check"
  }
  if { ![regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> cell] || ![dict exists $::expressions $cell] } {
    error "b0: logic check has no function for [[$inst getMaster] getName]"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" } {
      set [[$iterm getMTerm] getName] [expr { [$iterm getNet] == "NULL" ? 0 : [b0_value [$iterm getNet]] }]
    }
  }
  set result [expr { [expr [dict get $::expressions $cell]] ? 1 : 0 }]
  dict set values $net $result
  return $result
}

# every assignment of the inputs, with a check run on each
proc b0_each { inputs script } {
  upvar #0 values values
  for { set code 0 } { $code < (1 << [llength $inputs]) } { incr code } {
    set values {}
    foreach input $inputs bit [lsearch -all $inputs *] {
      dict set values $input [expr { ($code >> $bit) & 1 }]
    }
    uplevel 1 $script
  }
}

proc b0_bit { net } {
  upvar #0 values values
  return [dict get $values $net]
}

# the core reset as the registers see it: the reset synchronizer's output
# (rst_n_out of core_reset), high while the reset is inactive, or its
# complement. Synthesis builds it from the last flop of the synchronizer,
# rst_n and test_mode in gates of both polarities, so each gate after that
# flop is judged by its function in the functional mode (test_mode low), and
# its copies through buffers and inverters carry a polarity.
set hold_register [b0_register core_reset.reset_sync_out]
set hold_low [b0_net $hold_register QN]
set ports {}
foreach name {test_mode rst_n} {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "b0: port $name is missing or unconnected"
  }
  lappend ports [$bterm getNet]
}
lassign $ports test_mode_net reset_port_net

proc b0_copies { net } {
  set copies [list $net 0]
  set pending [list $net 0]
  while { [llength $pending] } {
    set pending [lassign $pending current inverted]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind] } {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if { $output == "NULL" || [dict exists $copies $output] } {
        continue
      }
      set polarity [expr { $kind eq "INV" ? !$inverted : $inverted }]
      dict set copies $output $polarity
      lappend pending $output $polarity
    }
  }
  return $copies
}

set reset_copies {}
dict for {hold hold_inverted} [b0_copies $hold_low] {
  foreach iterm [$hold getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [[$inst getMaster] isSequential] } {
      continue
    }
    set candidate [[$inst getFirstOutput] getNet]
    set follows 1
    set inverts 1
    if { [catch {
      b0_each [list $hold $test_mode_net $reset_port_net] {
        if { ![b0_bit $test_mode_net] } {
          set synchronized [expr { ![b0_bit $hold] ^ $hold_inverted }]
          if { [b0_value $candidate] != $synchronized } { set follows 0 }
          if { [b0_value $candidate] == $synchronized } { set inverts 0 }
        }
      }
    }] || !($follows || $inverts) } {
      continue
    }
    dict for {copy inverted} [b0_copies $candidate] {
      dict set reset_copies $copy [expr { $inverted ^ $inverts }]
    }
    puts "b0: core reset [expr { $inverts ? "active" : "inactive" }] high on [$candidate getName] ([[$inst getMaster] getName])"
  }
}
if { [dict size $reset_copies] == 0 } {
  error "b0: no gate after the core reset's last flop gives the synchronized reset"
}

# the copy of the core reset nearest a point, high while the reset is
# inactive (polarity 0) or active (polarity 1), or NULL
proc b0_reset_near { x y polarity } {
  set best NULL
  set best_distance 1e9
  dict for {net inverted} $::reset_copies {
    if { $inverted != $polarity } {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [b0_center $iterm] px py
      set distance [expr { abs($px - $x) + abs($py - $y) }]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# change 1: the released strobe drives the priority select in place of
# its tie, through a spare inverter of the cluster beside the pick muxes.
# Each hook tie keeps its output on a net of its own with no load, because
# a cell with nothing connected counts as removed from A0.
set select_loads [lmap iterm [$select getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
lassign [b0_centroid $select_loads] x y
set select_driver [b0_take inv $x $y pick]
b0_rewire [$select_tie findITerm L] [b0_new_net select_tie]
b0_connect $select_driver Y $select
b0_connect $select_driver A [b0_repeat $strobe_low {*}[b0_location $select_driver] strobe]
set change_one_gates [llength $used_gates]

# change 2: STATUS bit 12, sticky, set by the unsupported-request event,
# cleared by writing 1, reset with the core; the event wins over a clearing
# write. The spare flop has QN only, so it holds the inverted next value,
# and its QN drives the bit in place of the tie (and goes on along its scan
# chain, whose next pins move to the bit's net).
# The flop sits by the bit's readers and the clearing write, and the event
# from the completion stage is brought to it through repeaters.
set status_pins [concat [lmap iterm [$bit12 getITerms] { expr { $iterm == [$bit12_tie findITerm L] ? [continue] : $iterm } }] \
                   [list [$clear_gate findITerm Y]]]
lassign [b0_centroid $status_pins] x y
set sticky [b0_take sdfh $x $y]
lassign [b0_location $sticky] x y
set next_gate [b0_take aoi22 $x $y]
set keep_gate [b0_take nor2 $x $y]

set chain [b0_net $sticky QN]
b0_rewire [$bit12_tie findITerm L] [b0_new_net bit12_tie]
b0_touch $chain
b0_touch $bit12
foreach iterm [$chain getITerms] {
  if { $iterm != [$sticky findITerm QN] } {
    b0_connect [$iterm getInst] [[$iterm getMTerm] getName] $bit12
  }
}
foreach bterm [$chain getBTerms] {
  $bterm disconnect
  $bterm connect $bit12
}
b0_connect $sticky QN $bit12
dict unset changed_nets $chain
if { [$chain getWire] != "NULL" } {
  odb::dbWire_destroy [$chain getWire]
}
odb::dbNet_destroy $chain

# next bit low = !(reset inactive && (event || bit && !clear)): an AOI22 of
# the inactive reset with the event, and of the bit with a NOR2 of the
# active reset and the clearing write
set reset_inactive [b0_reset_near {*}[b0_location $next_gate] 0]
set reset_active [b0_reset_near {*}[b0_location $keep_gate] 1]
set reset_inverter NULL
if { $reset_active == "NULL" } {
  set reset_inverter [b0_take inv {*}[b0_location $keep_gate]]
  set reset_active [b0_new_net core_reset_active]
  b0_connect $reset_inverter A [b0_reset_near {*}[b0_location $reset_inverter] 0]
  b0_connect $reset_inverter Y $reset_active
}
set keep [b0_new_net sticky_keep]
set next_low [b0_new_net sticky_next_low]
b0_connect $keep_gate A $reset_active
b0_connect $keep_gate B [b0_repeat $clear {*}[b0_location $keep_gate] clear]
b0_connect $keep_gate Y $keep
b0_connect $next_gate A1 $reset_inactive
b0_connect $next_gate A2 [b0_repeat $event {*}[b0_location $next_gate] event]
b0_connect $next_gate B1 $bit12
b0_connect $next_gate B2 $keep
b0_connect $next_gate Y $next_low
b0_connect $sticky D $next_low

# every spare pin that carries logic has left its tie
foreach inst [concat $used_gates $used_flops] {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE CLK} && [b0_tie_net [$iterm getNet]] } {
      error "b0: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# logic check over every input value against the B0 function
set failures 0
proc b0_expect { condition message } {
  upvar #0 values values
  if { ![uplevel 1 [list expr $condition]] } {
    incr ::failures
    if { $::failures <= 5 } {
      puts "b0: logic check failed: $message ([lmap {net value} $values {list [$net getName] $value}])"
    }
  }
}

foreach mux $muxes {
  set tree [b0_net $mux A1]
  set released [b0_net $mux B1]
  set pick [b0_net $mux Y]
  b0_each [list $strobe_low $tree $released] {
    set strobe [expr { ![b0_bit $strobe_low] }]
    b0_expect { [b0_value $pick] == ($strobe ? [b0_bit $released] : [b0_bit $tree]) } "pick [$mux getName]"
  }
}
set pick_valid [b0_net $pointer_gate A]
set pointer_load [b0_net $pointer_gate Y]
b0_each [list $strobe_low $pick_valid] {
  b0_expect { [b0_value $pointer_load] == ([b0_bit $pick_valid] && [b0_bit $strobe_low]) } "pointer load"
}
set reset_inputs [list $reset_inactive [expr { $reset_inverter == "NULL" ? $reset_active : [b0_net $reset_inverter A] }]]
b0_each [concat [list $bit12 $event $clear] $reset_inputs] {
  set levels [lsort -unique [lmap net $reset_inputs { expr { [b0_bit $net] ^ [dict get $::reset_copies $net] } }]]
  if { [llength $levels] > 1 } {
    continue
  }
  set next [expr { $levels && ([b0_bit $event] || [b0_bit $bit12] && ![b0_bit $clear]) }]
  b0_expect { [b0_value $next_low] == !$next } "sticky bit"
}
if { [b0_net $sticky QN] != $bit12 || [llength [[b0_net $bit12_tie L] getITerms]] != 1 || [llength [[b0_net $select_tie L] getITerms]] != 1 } {
  error "b0: the sticky flop does not drive STATUS bit 12, or a hook tie still drives a load"
}
if { $failures } {
  error "b0: $failures logic check failures"
}
puts "b0: logic check passed over every input value (pick muxes, pointer load, sticky bit)"

# the revision's budget
set gate_count [llength $used_gates]
set flop_count [llength $used_flops]
set repeated [join [lmap {label count} $repeaters { format "%d repeating the %s" $count $label }] ", "]
puts "b0: spares used: $gate_count gates ($change_one_gates for the priority select, $repeated), $flop_count flop[expr { $flop_count == 1 ? "" : "s" }]"
if { $gate_count > $gate_limit || $flop_count > $flop_limit } {
  error "b0: $gate_count gates and $flop_count flops exceed the $gate_limit gates and $flop_limit flops of the revision"
}
foreach inst $used_gates {
  $inst setDoNotTouch 1
}

# new connections, from each pin that the change connects to the nearest
# other pin of its net, in x plus y
proc b0_connection_lengths {} {
  set lengths {}
  foreach iterm $::connections {
    lassign [b0_center $iterm] x y
    set nearest {}
    foreach other [[$iterm getNet] getITerms] {
      if { $other != $iterm } {
        lassign [b0_center $other] other_x other_y
        lappend nearest [expr { abs($x - $other_x) + abs($y - $other_y) }]
      }
    }
    lappend lengths [list [expr { [llength $nearest] ? [tcl::mathfunc::min {*}$nearest] : 0.0 }] \
                       "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName]]
  }
  return $lengths
}

proc b0_cluster { inst } {
  foreach spare $::spares {
    if { [lindex $spare 2] == $inst } {
      return [lindex $spare 1]
    }
  }
  return -
}
