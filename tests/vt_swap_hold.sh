#!/bin/bash
# usage: tests/vt_swap_hold.sh ROUTED_DATABASE SDC
# A hold miss is planted in a copy of the routed database by moving the
# cells of short register-to-register paths to SLVT. The threshold-swap
# stage (flow/vt_swap.tcl) must then meet hold at the fast corner with
# setup at least 2 ps, no instance added or removed, and every change a
# threshold swap of the same footprint. With VT_SWAP_HOLD=0 the same check
# must fail on hold.
set -u
cd "$(dirname "$0")/.."
root=$PWD
[ $# -eq 2 ] && [ -f "$1" ] && [ -f "$2" ] || { echo "usage: $0 ROUTED_DATABASE SDC"; exit 1; }
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}
work=$(realpath -m "${VT_SWAP_HOLD_WORK:-build/vt_swap_hold}")
results=$work/flow/results/asap7/dma_translator/base
rm -rf "$work"
mkdir -p "$results"
ln -s "$(realpath "$1")" "$results/base.odb"
cp "$2" "$results/base.sdc"

orfs() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" FLOW_HOME="$flow_home" \
    WORK_HOME="$work/flow" FLOW_VARIANT=base NUM_CORES="$threads" \
    run RUN_SCRIPT="$1" RUN_LOG_NAME_STEM="$2" >"$work/$2.out" 2>&1
}

# plant
cat >"$work/plant.tcl" <<'TCL'
source $::env(SCRIPTS_DIR)/load.tcl
load_design base.odb base.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/plant.spef
source $::env(PROJECT_DIR)/flow/extract.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# worst slack in ps from the worst paths, as in the stage
proc worst { delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return $worst
}
set hold_before [worst min]

# path ends go stale once cells are swapped, so names are taken at once
set rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 15] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if { [$start is_top_level_port] || [$end is_top_level_port] } { continue }
  set flops 0
  foreach pin [list $start $end] {
    if { [regexp {^(SDF|DFF)} [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]] } { incr flops }
  }
  if { $flops != 2 } { continue }
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" } {
      lappend cells [[sta::sta_to_db_inst [$pin instance]] getName]
    }
  }
  lappend rows [list [get_property $path slack] [get_full_name $end] $cells]
}

set planted {}
set ends {}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack end cells
  set twins {}
  foreach name $cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if { [$inst isDoNotTouch] || [dict exists $planted $name] } { continue }
    if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> stem] } { continue }
    if { [regexp {^(ICG|SDF|DFF|ASYNC)|x1p|xp} $stem] } { continue }
    if { [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK" } { continue }
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if { $twin == "NULL" || [$twin getWidth] != [$master getWidth] } { continue }
    dict set twins $name $twin
  }
  if { [dict size $twins] < 3 } { continue }
  set planted [dict merge $planted $twins]
  lappend ends [list $end $slack [dict keys $twins]]
  if { [llength $ends] == 4 } { break }
}
dict for {name twin} $planted {
  [$block findInst $name] swapMaster $twin
}
set hold_after [worst min]
foreach entry $ends {
  lassign $entry end slack cells
  puts "plant: $end [format %.2f $slack] -> [format %.2f [get_property [sta::find_pin $end] slack_min]] ps, to SLVT: $cells"
}
puts "plant: [dict size $planted] cells on [llength $ends] paths to SLVT, hold [format %.2f $hold_before] -> [format %.2f $hold_after] ps"
if { $hold_after >= 0 } { error "plant: no hold miss made" }

# the extraction rewrote this session's wires, so a fresh copy is written
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/base.odb
set fresh_block [[$fresh getChip] getBlock]
dict for {name twin} $planted {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster [$twin getName]]
}
odb::write_db $fresh $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "plant: written"
TCL

# check of the stage's database, timed on the stage's own extraction,
# which holds because a threshold swap moves no wire
cat >"$work/check.tcl" <<'TCL'
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_vt.odb 5_4_vt.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_4_vt_before.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_vt_before.spef
set block [ord::get_db_block]
set planted [odb::dbDatabase_create]
odb::read_db $planted $::env(RESULTS_DIR)/5_3_fillcell.odb
set failures 0
proc failure { message } {
  puts "check: $message"
  incr ::failures
}

# instances and masters
set swaps 0
set slower 0
set rank {SL 0 L 1 R 2}
foreach old [[[$planted getChip] getBlock] getInsts] {
  set name [$old getName]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    failure "$name removed"
    continue
  }
  set before [$old getMaster]
  set after [$inst getMaster]
  if { [$before getName] eq [$after getName] } { continue }
  incr swaps
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$before getName] -> stem vt_before]
       || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$after getName] -> stem_after vt_after]
       || $stem ne $stem_after
       || [$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight] } {
    failure "$name changed from [$before getName] to [$after getName], not a threshold swap"
    continue
  }
  if { [regexp {^(ICG|SDF|DFF|ASYNC)|x1p|xp} $stem] || [$old isDoNotTouch] } {
    failure "$name ([$before getName]) must keep its threshold"
  }
  set output [$inst getFirstOutput]
  if { $output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
    failure "$name drives a clock net"
  }
  if { [dict get $rank $vt_after] > [dict get $rank $vt_before] } { incr slower }
}
set count_before [llength [[[$planted getChip] getBlock] getInsts]]
set count_after [llength [$block getInsts]]
if { $count_after != $count_before } {
  failure "$count_before instances before the stage, $count_after after"
}

# timing
proc worst { delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return $worst
}
set hold [worst min]
set setup [worst max]
puts [format "check: %d threshold swaps, %d of them to a slower twin, hold %.2f ps, setup %.2f ps" $swaps $slower $hold $setup]
if { $hold < 0 } {
  failure [format "hold %.2f ps at the fast corner, under 0 ps" $hold]
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
}
if { $setup < 2 } {
  failure [format "setup %.2f ps, under the 2 ps margin" $setup]
}
if { $failures } {
  puts "check: FAILED, $failures failures"
  exit 1
}
puts "check: passed"
TCL

if ! orfs "$work/plant.tcl" plant || ! grep -q "^plant: written" "$work/plant.out"; then
  echo "vt swap hold: no hold miss planted, see $work/plant.out"
  grep "^plant:" "$work/plant.out"
  tail -5 "$work/plant.out"
  exit 1
fi
grep "^plant:" "$work/plant.out"
cp "$results/base.sdc" "$results/5_1_grt.sdc"

# stage with the hold pass, then without
status=0
rm -f "$results/5_4_vt.odb"
if VT_SWAP_HOLD=1 orfs "$root/flow/vt_swap.tcl" stage_hold && orfs "$work/check.tcl" check_hold \
  && grep -q "^check: passed" "$work/check_hold.out"; then
  echo "vt swap hold: planted miss mended"
else
  echo "vt swap hold: planted miss NOT mended, see $work/stage_hold.out and $work/check_hold.out"
  status=1
fi
grep "^vt_swap: \(before\|hold round\|after\)" "$work/stage_hold.out"
grep "^check:" "$work/check_hold.out"

rm -f "$results/5_4_vt.odb"
if ! VT_SWAP_HOLD=0 orfs "$root/flow/vt_swap.tcl" stage_off || ! grep -q "^vt_swap: hold pass off" "$work/stage_off.out"; then
  echo "vt swap hold: stage did not run with the hold pass off, see $work/stage_off.out"
  status=1
elif ! orfs "$work/check.tcl" check_off && grep -q "^check: hold .* under 0 ps" "$work/check_off.out"; then
  echo "vt swap hold: check fails on hold with the hold pass off"
else
  echo "vt swap hold: check did NOT fail on hold with the hold pass off, see $work/check_off.out"
  status=1
fi
grep "^check:" "$work/check_off.out"
exit $status
