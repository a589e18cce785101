#!/bin/bash
# usage: tests/check_floorplan_fails.sh PLACED_ODB [CONFIG]
set -u
cd "$(dirname "$0")/.."
odb=$1
config=${2:-flow/config.mk}
work=build/check_floorplan_fails
mkdir -p "$work"

run_check() {
  ODB=$1 CONFIG=$config UTILIZATION_BAND="0 100" openroad -no_init -threads 2 -exit scripts/check_floorplan.tcl >"$2" 2>&1
}

status=0
run_check "$odb" "$work/original.log"

for case in macro_turned macro_overlap pin_moved chain_cut chain_end_crossing stack_on_strap strap_removed hook_removed hook_released; do
  case $case in
    macro_turned)
      item=macro_orientation
      edit='foreach inst [$block getInsts] { if { [$inst isBlock] } { break } }
            $inst setPlacementStatus PLACED
            $inst setOrient R90' ;;
    macro_overlap)
      item=macro_overlap
      edit='set macros {}
            foreach inst [$block getInsts] { if { [$inst isBlock] } { lappend macros $inst } }
            set inst [lindex $macros 1]
            set box [[lindex $macros 0] getBBox]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr { [$box xMin] + 540 }] [$box yMin]' ;;
    pin_moved)
      item=pin_sides
      edit='set die [$block getDieArea]
            place_pin -pin_name xhc0_req_valid -layer M5 -pin_size {0.048 0.2} -location [list [expr { [$die xMax] / 2000.0 }] 0]' ;;
    chain_cut)
      item=scan_chains
      edit='foreach inst [$block getInsts] { if { [string match SDFH* [[$inst getMaster] getName]] } { break } }
            [$inst findITerm SI] disconnect' ;;
    chain_end_crossing)
      item=scan_chains
      edit='proc last_flop { block chain } {
              set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
              while { 1 } {
                set inst [[$net getFirstOutput] getInst]
                if { [string match SDFH* [[$inst getMaster] getName]] } { return $inst }
                set net [[$inst findITerm A] getNet]
              }
            }
            set crossing [last_flop $block 7]
            [$crossing findITerm D] disconnect
            [$crossing findITerm D] connect [[[last_flop $block 0] findITerm QN] getNet]' ;;
    stack_on_strap)
      item=supply_stacks
      edit='set vdd [$block findNet VDD]
            set strap {}
            foreach swire [$vdd getSWires] {
              foreach sbox [$swire getWires] {
                if { $strap == {} && ![$sbox isVia] && [[$sbox getTechLayer] getName] == "M8" && [$sbox getDY] >= 400 } { set strap $sbox }
              }
            }
            set sbox $strap
            set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
            set y [$sbox yMax]
            odb::dbSBox_create [lindex [[$block findNet VSS] getSWires] 0] [[ord::get_db_tech] findLayer M8] $x [expr { $y + 20 }] [expr { $x + 600 }] [expr { $y + 60 }] STRIPE' ;;
    strap_removed)
      item=power_sources
      edit='set doomed {}
            foreach swire [[$block findNet VDD] getSWires] {
              foreach sbox [$swire getWires] {
                if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == "M9" && abs(([$sbox xMin] + [$sbox xMax]) / 2 - 12500) < 7200 } { lappend doomed $sbox }
              }
            }
            foreach sbox $doomed { odb::dbSBox_destroy $sbox }' ;;
    hook_removed)
      item=eco_hooks
      edit='foreach inst [$block getInsts] {
              if { [string match *hook_pick*2*.mux/mux [$inst getName]] } {
                foreach iterm [$inst getITerms] { if { [$iterm getNet] != "NULL" } { [$iterm getNet] setDoNotTouch 0 } }
                odb::dbInst_destroy $inst
                break
              }
            }' ;;
    hook_released)
      item=eco_hooks
      edit='foreach inst [$block getInsts] {
              if { [string match *hook_status/bit12_tie [$inst getName]] } { $inst setDoNotTouch 0 }
            }' ;;
  esac
  cat >"$work/$case.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
$edit
write_db $work/$case.odb
TCL
  openroad -no_init -exit "$work/$case.tcl" >"$work/$case.edit.log" 2>&1
  run_check "$work/$case.odb" "$work/$case.log"
  rc=$?
  before=$(awk -v item=$item '$1 == item { print $2 }' "$work/original.log")
  after=$(awk -v item=$item '$1 == item { print $2 }' "$work/$case.log")
  if [ "$rc" -ne 0 ] && [ "$before" = pass ] && [ "$after" = FAIL ]; then
    echo "$case: check failed as expected ($(grep "^$item " "$work/$case.log" | cut -c 28-))"
  else
    echo "$case: NOT caught (exit $rc, $item $before before and $after after)"
    status=1
  fi
done
exit $status
