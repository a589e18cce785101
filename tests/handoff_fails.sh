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

# liberty check on a small block: the views read without a message and
# carry the LEF view's signal pins, with the supplies as pg_pin groups
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
TECH_LEF=$(make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
  FLOW_HOME="$FLOW_HOME" WORK_HOME="$work/flow" print-TECH_LEF | sed 's/^TECH_LEF: *//')
export TECH_LEF
block=$work/block
mkdir -p "$block"

pin_lef() {
  printf '  PIN %s\n    DIRECTION %s ;\n    USE %s ;\n    PORT\n      LAYER M4 ;\n        RECT 0 %s 0.2 %s.024 ;\n    END\n  END %s\n' \
    "$1" "$2" "$3" "$4" "$4" "$1"
}
{
  printf 'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nMACRO dma_translator\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 10 BY 10 ;\n'
  pin_lef clk INPUT SIGNAL 1
  pin_lef 'data[1]' INPUT SIGNAL 2
  pin_lef 'data[0]' INPUT SIGNAL 3
  pin_lef ready OUTPUT SIGNAL 4
  pin_lef VDD INOUT POWER 5
  pin_lef VSS INOUT GROUND 6
  printf 'END dma_translator\nEND LIBRARY\n'
} >"$block/dma_translator.lef"

signal_lib() {
  printf '    pin("%s") {\n      related_power_pin : "VDD";\n      related_ground_pin : "VSS";\n      direction : %s;\n      capacitance : 0.5;\n    }\n' "$1" "$2"
}
block_lib() {
  printf 'library (dma_translator_%s) {\n  delay_model : table_lookup;\n  time_unit : "1ps";\n  voltage_unit : "1v";\n  capacitive_load_unit (1,fF);\n' "$1"
  printf '  nom_voltage : 0.7;\n  voltage_map (VDD, 0.7);\n  voltage_map (VSS, 0);\n'
  printf '  type ("data") {\n    base_type : array;\n    data_type : bit;\n    bit_width : 2;\n    bit_from : 1;\n    bit_to : 0;\n  }\n'
  printf '  cell ("dma_translator") {\n'
  printf '    pg_pin("VDD") {\n      voltage_name : "VDD";\n      pg_type : primary_power;\n    }\n'
  printf '    pg_pin("VSS") {\n      voltage_name : "VSS";\n      pg_type : primary_ground;\n    }\n'
  signal_lib clk input
  printf '    bus("data") {\n      bus_type : data;\n      direction : input;\n'
  signal_lib 'data[1]' input
  signal_lib 'data[0]' input
  printf '    }\n'
  signal_lib ready output
  printf '  }\n}\n'
}
good_libs() {
  for corner in SS TT FF; do
    block_lib $corner >"$block/dma_translator_$corner.lib"
  done
}

because() {
  if ! grep -q "$2" "$work/$1.log"; then
    echo "$1: failed for another reason (see $work/$1.log)"
    status=1
  fi
}

liberty_check() {
  env HANDOFF_VIEW=liberty_check HANDOFF_CORNERS="SS TT FF" HANDOFF_OUT="$block" \
    openroad -no_init -no_splash -threads 1 -exit flow/handoff.tcl
}

good_libs
expect passed liberty_good liberty_check
if ! grep -q 'liberty check FF: 4 signal pins against 4 in the LEF view, 0 messages' "$work/liberty_good.log"; then
  echo "liberty_good: the pins were not counted (see $work/liberty_good.log)"
  status=1
fi

good_libs
sed -i 's/pg_pin("VDD") {/pin("VDD") {\n      direction : input;/; /voltage_name : "VDD"/d; /pg_type : primary_power/d' "$block/dma_translator_FF.lib"
expect failed supply_as_input liberty_check
because supply_as_input 'not in the LEF view: VDD'

good_libs
awk '/pin\("ready"\)/ { skip = 1 } skip && /^    }$/ { skip = 0; next } !skip { print }' "$block/dma_translator_SS.lib" >"$block/cut.lib"
mv "$block/cut.lib" "$block/dma_translator_SS.lib"
expect failed missing_pin liberty_check
because missing_pin 'not in the view: ready'

good_libs
head -n -3 "$block/dma_translator_TT.lib" >"$block/cut.lib"
mv "$block/cut.lib" "$block/dma_translator_TT.lib"
expect failed truncated_view liberty_check
because truncated_view 'syntax error'

exit $status
