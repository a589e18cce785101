# timing repair by resizing on the routed database, for what the threshold
# swaps (flow/vt_swap.tcl) left: it reads 5_4_vt.odb and writes 5_5_eco.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_vt.odb 5_4_vt.sdc
set_propagated_clock [all_clocks]

# parasitics: the sign-off's own SPEF files when a run left them, else the
# flow's extraction; both corners read the same rules on ASAP7
set spef_dir [expr { [info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "" }]
if { $spef_dir != "" && [file exists $spef_dir/slow.spef] && [file exists $spef_dir/fast.spef] } {
  read_spef -corner slow $spef_dir/slow.spef
  read_spef -corner fast $spef_dir/fast.spef
  puts "eco: parasitics from $spef_dir"
} else {
  set spef $::env(RESULTS_DIR)/5_5_eco_before.spef
  source $::env(PROJECT_DIR)/flow/extract.tcl
  puts "eco: parasitics extracted by the flow"
}

report_worst_slack -max
report_worst_slack -min
report_tns

# nothing to mend: the routed database goes on unchanged, copied as a file
# since the extraction rewrites this session's wires
if { [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 } {
  puts "eco: no setup or hold miss, database unchanged"
  file copy -force $::env(RESULTS_DIR)/5_4_vt.odb $::env(RESULTS_DIR)/5_5_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_4_vt.sdc $::env(RESULTS_DIR)/5_5_eco.sdc
  exit
}

# pins of a net with their cells and places, to find the nets that repair
# touched
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set before [$net getName] [eco_net_pins $net]
  }
}

# repair with the routes kept as guides
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# rebuffering builds its trees from global routes, which a routed database
# read back does not hold whole (RSZ-0074), so setup is mended by sizing,
# threshold swaps, pin swaps and cloning
repair_design -slew_margin 5 -cap_margin 5 -verbose
# on run outline's routed database the repair over 670 endpoints took the
# worst from -56.8 to -36.4 ps in 12 passes; beside the sign-off it then ran
# 290 passes in 27 minutes and was stopped. The cap of 120 was set after
# that, yet the next run still went through 777 passes, in 17 minutes, and
# ended at +6.6 ps after 690 threshold swaps in its last phase. On run
# chain's routed database the repair ended at +5.5 ps at the flow's
# extraction, and after every net was routed again the sign-off read
# -15.0 ps (run eco): the worst endpoints are clock gate copies' enables fed
# by one 13-load net, with 90 ps of wire delay and a 275 ps slew at the far
# pin. The margin of 25 ps covers the 20.5 ps that routing again took
repair_timing -setup -setup_margin 25 -skip_buffering -skip_buffer_removal -max_iterations 120 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement

# a touched net loses its wires and is routed again
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] == [eco_net_pins $net] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets touched by repair"
global_route -end_incremental

# every signal and clock net then loses its wires and detailed routing
# starts again from the global routes. With the untouched nets' wires held,
# run outline's first round counted 2,768,075 violations at 90%, and on gcd
# (hold buffers and 59 touched nets) the router stopped in its connectivity
# check (DRT-0206, pins outside the held nets' guides); with the held nets'
# guides taken off, gcd stood at 11 violations after 20 rounds. A routing
# of the held design from the same session after that stop stood at 3,308
# violations, so this stage is reached only when the threshold swaps leave
# a miss
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $unrouted nets lose their wires"

# the router can stop on a pin without access point on a net that repair
# did not touch (DRT-1231); that net loses its wires too and routing starts
# again, at most three times
set attempt 0
while { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1 } message] } {
  incr attempt
  set pins [regexp -all -inline {No access point for (\S+)/(\S+)} $message]
  if { $attempt > 3 || $pins == {} } {
    error "eco: detailed routing stopped: $message"
  }
  foreach {match inst_name pin_name} $pins {
    set iterm [[$block findInst [string map {\\ {}} $inst_name]] findITerm $pin_name]
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] routed again after: $match"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
