set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# chains 0 to 6 on clk, chain 7 on cfg_clk
set chain_clocks {clk {0 1 2 3 4 5 6} cfg_clk {7}}
set band_height 6.0

namespace eval ::scan_stitch {
  variable clock_roots {}
  variable net_domains {}
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_stitch_clock_root { net } {
  set start [$net getName]
  if { [dict exists $::scan_stitch::clock_roots $start] } {
    return [dict get $::scan_stitch::clock_roots $start]
  }
  set root ""
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 && [[lindex $bterms 0] getIoType] == "INPUT" } {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  dict set ::scan_stitch::clock_roots $start $root
  return $root
}

# clock domains whose registers reach a net through logic
proc scan_stitch_net_domains { net } {
  set name [$net getName]
  if { [dict exists $::scan_stitch::net_domains $name] } {
    return [dict get $::scan_stitch::net_domains $name]
  }
  dict set ::scan_stitch::net_domains $name {}
  set domains {}
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set clock_pin {}
    foreach iterm [$inst getITerms] {
      if { [string equal -nocase [[$iterm getMTerm] getName] clk] && [$iterm getNet] != "NULL" } {
        set clock_pin $iterm
      }
    }
    if { $clock_pin != {} } {
      set domains [list [scan_stitch_clock_root [$clock_pin getNet]]]
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          set domains [lsort -unique [concat $domains [scan_stitch_net_domains [$iterm getNet]]]]
        }
      }
    }
  }
  dict set ::scan_stitch::net_domains $name $domains
  return $domains
}

proc scan_stitch_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan_stitch: port $name is missing"
  }
  return [$bterm getNet]
}

# scan flops by clock domain, with the flops that capture from the other domain
set flops {}
set crossing {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr { $clock_net == "NULL" ? "" : [scan_stitch_clock_root $clock_net] }]
  if { ![dict exists $chain_clocks $root] } {
    error "scan_stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend flops $root $inst
  set d_net [[$inst findITerm D] getNet]
  if { $d_net != "NULL" } {
    foreach domain [scan_stitch_net_domains $d_net] {
      if { $domain != $root } {
        dict set crossing [$inst getName] $domain
      }
    }
  }
}

# serpentine over placed locations from the south edge, cut into chains of equal length
set chains {}
dict for {root chain_list} $chain_clocks {
  if { ![dict exists $flops $root] } {
    error "scan_stitch: no scan flops on $root"
  }
  set keyed {}
  foreach inst [dict get $flops $root] {
    lassign [$inst getLocation] x y
    set band [expr { int($y / ($band_height * $dbu)) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set count [llength $chain_list]
  set total [llength $ordered]
  set start 0
  for { set part 0 } { $part < $count } { incr part } {
    set length [expr { $total / $count + ($part < $total % $count ? 1 : 0) }]
    set members [lrange $ordered $start [expr { $start + $length - 1 }]]
    set start [expr { $start + $length }]

    # a flop that captures from the other clock (a synchronizer's first stage) must not drive scan_out
    if { [dict exists $crossing [[lindex $members end] getName]] } {
      set moved 0
      for { set position [expr { [llength $members] - 2 }] } { $position >= 0 } { incr position -1 } {
        set candidate [lindex $members $position]
        if { ![dict exists $crossing [$candidate getName]] } {
          set members [lreplace $members $position $position]
          lappend members $candidate
          set moved 1
          break
        }
      }
      if { !$moved } {
        error "scan_stitch: chain [lindex $chain_list $part] holds only flops that capture from another clock"
      }
    }
    dict set chains [lindex $chain_list $part] [list $root $members]
  }
}

# connect scan_in, QN to SI along the chain, the last QN to scan_out
set si_tie_net [$block findNet scan_si_low]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] root members

  set in_net [scan_stitch_port_net $block "scan_in\[$chain\]"]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $in_net
  }
  set loads [$in_net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [string match BUF* [[$buffer getMaster] getName]] } {
      set in_net [[$buffer getFirstOutput] getNet]
    }
  }

  set previous $in_net
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$qn getNet]
  }

  # the RTL ties scan_out low; that tie is cut here
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver [expr { $out_net == "NULL" ? "NULL" : [$out_net getFirstOutput] }]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set sink [[$driver getInst] findITerm A]
  } else {
    # the last flop's output also feeds logic, so the port gets a buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    set port_box [$out_bterm getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
    set y [expr { min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $out_bterm disconnect
    if { $out_net != "NULL" && [llength [$out_net getITerms]] + [llength [$out_net getBTerms]] <= 1 } {
      foreach iterm [$out_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $out_net
    }
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $out_bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    set sink [$buffer findITerm A]
  }
  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1 } {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

if { $si_tie_net != "NULL" } {
  set left [expr { [llength [$si_tie_net getITerms]] - 1 }]
  if { $left > 0 } {
    error "scan_stitch: $left scan inputs are still tied"
  }
  odb::dbInst_destroy [[lindex [$si_tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $si_tie_net
}

# chain order, scan_in side first
set chain_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
set stream [open $chain_file w]
puts $stream "chain\tposition\tinstance\tclock"
set summary {}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] root members
  set position 0
  foreach inst $members {
    puts $stream "$chain\t$position\t[$inst getName]\t$root"
    incr position
  }
  lappend summary "$chain:[llength $members]"
}
close $stream
puts "scan_stitch: chains (chain:length) $summary, [dict size $crossing] flops capture from another clock and end no chain"
puts "scan_stitch: order in $chain_file"
