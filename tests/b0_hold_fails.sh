#!/bin/bash
# usage: tests/b0_hold_fails.sh ROUTED_DATABASE
# Nets held for the B0 routing (eco/b0_hold.tcl) come back unchanged, and
# the release stops when two held nets come back with each other's wires.
# The rule check around a routed net finds nothing on the database as it
# is, and finds a marker once a shape of another net covers one of its
# segments.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 1 ] && [ -f "$1" ] || { echo "usage: $0 ROUTED_DATABASE"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run() {
  cat >"$work/run.tcl" <<TCL
read_db $1
source $root/eco/b0_hold.tcl
set held [b0_hold {} {}]
$2
b0_release \$held
puts "released [llength \$held] nets"
TCL
  openroad -no_init -no_splash -exit "$work/run.tcl" >"$work/log" 2>&1
}

status=0
if run "$1" "" && grep -q "^released" "$work/log"; then
  echo "b0 hold: $(grep '^released' "$work/log") unchanged"
else
  echo "b0 hold: FAILED on the database as it is"; tail -5 "$work/log"; status=1
fi

swap='set routed [lsearch -all -inline -not -index 1 $held NULL]
set first [lindex $routed 0]
set second [lindex $routed 1]
set held [lreplace $held [lsearch -exact $held $first] [lsearch -exact $held $first] [lreplace $first 1 1 [lindex $second 1]]]
set held [lreplace $held [lsearch -exact $held $second] [lsearch -exact $held $second] [lreplace $second 1 1 [lindex $first 1]]]'
if ! run "$1" "$swap" && grep -q "held nets do not keep their wires" "$work/log"; then
  echo "b0 hold: release stops on two nets with each other's wires"
else
  echo "b0 hold: release did NOT stop on two nets with each other's wires"; tail -5 "$work/log"; status=1
fi

markers() {
  cat >"$work/markers.tcl" <<TCL
read_db $1
source $root/eco/b0_hold.tcl
set block [ord::get_db_block]
foreach net [\$block getNets] {
  if { ![\$net isSpecial] && [\$net getWire] != "NULL" } {
    set segment [lsearch -inline -index 0 [b0_wire_shapes [\$net getWire]] layer]
    if { \$segment ne "" && [[lindex \$segment 1] getRoutingLevel] in {2 3} } {
      break
    }
  }
}
$2
puts "markers: [llength [b0_markers [list \$net] $work/markers.rpt]] near [\$net getName]"
TCL
  openroad -no_init -no_splash -exit "$work/markers.tcl" >"$work/log" 2>&1
}

if markers "$1" "" && grep -q "^markers: 0 " "$work/log"; then
  echo "b0 hold: rule check finds nothing on the database as it is"
else
  echo "b0 hold: rule check FAILED on the database as it is"; tail -5 "$work/log"; status=1
fi

cover='lassign $segment kind layer x0 y0 x1 y1
set planted [odb::dbNet_create $block planted]
$planted setSpecial
odb::dbSBox_create [odb::dbSWire_create $planted ROUTED] $layer $x0 $y0 $x1 $y1 NONE'
if markers "$1" "$cover" && grep -q "^markers: [1-9]" "$work/log"; then
  echo "b0 hold: rule check finds a marker where another net covers a segment"
else
  echo "b0 hold: rule check did NOT find a marker where another net covers a segment"; tail -5 "$work/log"; status=1
fi
exit $status
