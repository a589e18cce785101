#!/bin/bash
# usage: tests/b0_hold_fails.sh ROUTED_DATABASE
# Nets held for the B0 routing (eco/b0_hold.tcl) come back unchanged, and
# the release stops when two held nets come back with each other's wires.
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
exit $status
