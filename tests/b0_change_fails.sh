#!/bin/bash
# usage: tests/b0_change_fails.sh A0_DATABASE SPARE_MAP
# The B0 change passes on the database as it is, and stops on two bad
# inputs: a pick mux whose cell is an OA22 in place of the AO22 (logic
# check), and a budget of two gates (count).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 2 ] && [ -f "$1" ] && [ -f "$2" ] || { echo "usage: $0 A0_DATABASE SPARE_MAP"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run() {
  cat >"$work/run.tcl" <<TCL
read_db $1
set ::b0_spare_map $2
$3
source $root/eco/b0_change.tcl
TCL
  openroad -no_init -no_splash -exit "$work/run.tcl" >"$work/log" 2>&1
}

status=0
if run "$1" "$2" "" && grep -q "logic check passed" "$work/log"; then
  echo "b0 change: passes on the database as it is"
else
  echo "b0 change: FAILED on the database as it is"; tail -5 "$work/log"; status=1
fi

swap='set mux [[ord::get_db_block] findInst {scheduler_unit.hook_pick\[0\].mux/mux}]
$mux swapMaster [[ord::get_db] findMaster [string map {AO22 OA22} [[$mux getMaster] getName]]]'
if ! run "$1" "$2" "$swap" && grep -q "logic check failures" "$work/log"; then
  echo "b0 change: logic check stops on an OA22 pick mux"
else
  echo "b0 change: logic check did NOT stop on an OA22 pick mux"; tail -5 "$work/log"; status=1
fi

if ! run "$1" "$2" "set gate_limit 2" && grep -q "exceed the 2 gates" "$work/log"; then
  echo "b0 change: stops on a budget of two gates"
else
  echo "b0 change: did NOT stop on a budget of two gates"; tail -5 "$work/log"; status=1
fi
exit $status
