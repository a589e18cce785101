set block [ord::get_db_block]
set db [ord::get_db]

proc scan_swap_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "scan_swap: port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

# the port a net comes from, through buffers and inverters
proc scan_swap_source_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set scan_en_net [scan_swap_port_net $block scan_en]
set reset_ports {rst_n cfg_rst_n}

# shared low tie for scan inputs until the chains are stitched
set vt [expr { [info exists ::env(PRIMARY_VT_TAG)] ? $::env(PRIMARY_VT_TAG) : "R" }]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
set si_net [odb::dbNet_create $block scan_si_low]
set si_tie [odb::dbInst_create $block $tie_master scan_si_tie]
[$si_tie findITerm L] connect $si_net

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $scan_master == "NULL" } {
    error "scan_swap: SDFHx${drive}_ASAP7_75t_$flavor is not loaded"
  }
  set name [$inst getName]
  set parent [$inst getModule]
  set dont_touch [$inst isDoNotTouch]
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $parent]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $si_net
  if { $status != "NONE" && $status != "UNPLACED" } {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# what may stay: reset synchronizer flops, whose clear comes from a reset port
set synchronizers 0
set offenders {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [$inst isBlock] || [string match SDFH* $master_name] || [string match ICG* $master_name] } {
    continue
  }
  if { [regexp {^DFFASRHQN} $master_name] } {
    set reset_net [[$inst findITerm RESETN] getNet]
    if { $reset_net != "NULL" && [lsearch $reset_ports [scan_swap_source_port $reset_net]] >= 0 } {
      incr synchronizers
      continue
    }
  }
  if { [regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDFL)} $master_name] || [[$inst getMaster] isSequential] } {
    lappend offenders "[$inst getName] ($master_name)"
  }
}
if { [llength $offenders] > 0 } {
  error "scan_swap: [llength $offenders] non-scan sequential cells remain: [lrange $offenders 0 19]"
}

# clock gates must open in shift
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se_net [[$inst findITerm SE] getNet]
  if { $se_net == "NULL" || [scan_swap_source_port $se_net] != "scan_en" } {
    error "scan_swap: clock gate [$inst getName] has SE off scan_en"
  }
  incr gates
}

puts "scan_swap: $swapped flops swapped to SDFH, $synchronizers reset synchronizer flops kept, $gates clock gates on scan_en"
