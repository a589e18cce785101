#!/bin/bash
# usage: tests/handoff_fails.sh
set -u
cd "$(dirname "$0")/.."
work=${HANDOFF_FAILS_WORK:-build/handoff_fails}
rm -rf "$work"
mkdir -p "$work"
abstract=tests/cases/handoff_abstract.lef
status=0

expect() {
  local outcome=$1 name=$2
  shift 2
  if "$@" >"$work/$name.log" 2>&1; then
    result=passed
  else
    result=failed
  fi
  if [ "$result" = "$outcome" ]; then
    echo "$name: $result as expected"
  else
    echo "$name: $result, expected to have $outcome (see $work/$name.log)"
    status=1
  fi
}

# notch cut from the obstructions, M5 with a corner of its own
printf 'notch 117.558 182.52\nM5 117.558 182.534\n' >"$work/notch.txt"
expect passed good tclsh flow/handoff_lef.tcl "$abstract" "$work/notch.txt" "$work/good.lef"
if ! grep -q 'RECT  0 0 196 182.52 ;' "$work/good.lef" || ! grep -q 'RECT  0 182.52 117.558 281 ;' "$work/good.lef" \
  || ! grep -q 'RECT  0 0 196 182.534 ;' "$work/good.lef" || ! grep -q 'RECT  0 182.534 117.558 281 ;' "$work/good.lef" \
  || grep -q 'RECT  0 0 196 281 ;' "$work/good.lef"; then
  echo "good: the obstructions are not the boxes of the L"
  status=1
fi

sed '0,/RECT  0 0 196 281/s//RECT  0 0 196 200/' "$abstract" >"$work/partial.lef"
expect failed partial_obstruction tclsh flow/handoff_lef.tcl "$work/partial.lef" "$work/notch.txt" "$work/partial_out.lef"

awk '/RECT  0 0 196 281/ && !done { done = 1; next } { print }' "$abstract" >"$work/bare_layer.lef"
expect failed layer_without_box tclsh flow/handoff_lef.tcl "$work/bare_layer.lef" "$work/notch.txt" "$work/bare_out.lef"

printf 'notch 117.558 290\n' >"$work/outside.txt"
expect failed notch_outside tclsh flow/handoff_lef.tcl "$abstract" "$work/outside.txt" "$work/outside.lef"

printf 'M1 117.558 182.52\n' >"$work/no_notch.txt"
expect failed no_notch_line tclsh flow/handoff_lef.tcl "$abstract" "$work/no_notch.txt" "$work/no_notch.lef"

# port drivers in the timing models' constraints: a continued line is
# removed whole, a driver set inside a loop stops the run
copy=$work/project
mkdir -p "$copy/scripts" "$copy/constraints" "$copy/results"
cp scripts/handoff.sh "$copy/scripts/"
echo database >"$copy/results/6_final.odb"
echo layout >"$copy/results/6_final.gds"

sed 's/^set_driving_cell -lib_cell \(\S*\) /set_driving_cell \\\n  -lib_cell \1 /' constraints/func.sdc >"$copy/constraints/func.sdc"
"$copy/scripts/handoff.sh" "$copy/results" "$copy/out" >"$work/continued_driver.log" 2>&1
if [ ! -s "$copy/out/work/func_model.sdc" ] || grep -q 'set_driving_cell\|-lib_cell' "$copy/out/work/func_model.sdc" \
  || grep -q 'sets a driving cell' "$work/continued_driver.log"; then
  echo "continued_driver: the driver on a continued line was not removed (see $work/continued_driver.log)"
  status=1
else
  echo "continued_driver: removed as expected"
fi

sed 's/^set_driving_cell \(.*\)$/foreach port [all_inputs] { set_driving_cell \1 }/' constraints/func.sdc >"$copy/constraints/func.sdc"
expect failed looped_driver "$copy/scripts/handoff.sh" "$copy/results" "$copy/out"
if ! grep -q 'sets a driving cell' "$work/looped_driver.log"; then
  echo "looped_driver: failed for another reason (see $work/looped_driver.log)"
  status=1
fi

exit $status
