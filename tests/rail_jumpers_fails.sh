#!/bin/bash
# usage: tests/rail_jumpers_fails.sh FLOORPLAN_ODB
set -u
cd "$(dirname "$0")/.."
odb=$1
work=build/rail_jumpers_fails
mkdir -p "$work"

# every VDD stack cut at M2 leaves no rail to jump from
cat >"$work/cut.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
foreach swire [[\$block findNet VDD] getSWires] {
  set doomed {}
  foreach box [\$swire getWires] {
    if { [\$box isVia] && [\$box getBlockVia] != "NULL" && [[\$box getBlockVia] hasParams] && [[[[\$box getBlockVia] getViaParams] getBottomLayer] getName] == "M2" } {
      lappend doomed \$box
    }
  }
  foreach box \$doomed {
    odb::dbSBox_destroy \$box
  }
}
source flow/rail_jumpers.tcl
TCL

status=0
cat >"$work/original.tcl" <<TCL
read_db $odb
source flow/rail_jumpers.tcl
TCL
if openroad -no_init -exit "$work/original.tcl" >"$work/original.log" 2>&1; then
  echo "original: $(grep -o "rail jumpers: .*" "$work/original.log")"
else
  echo "original: rail jumpers failed on the unchanged database"
  status=1
fi
if openroad -no_init -exit "$work/cut.tcl" >"$work/cut.log" 2>&1; then
  echo "cut: NOT caught"
  status=1
else
  echo "cut: failed as expected ($(grep -o "[0-9]* supply rails have no stack and no jumper" "$work/cut.log"))"
fi
exit $status
