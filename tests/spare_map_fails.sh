#!/bin/bash
# usage: tests/spare_map_fails.sh A0_ODB RESULTS_FOLDER [WORK_FOLDER]
set -u
cd "$(dirname "$0")/.."
odb=$(realpath "$1")
results=$(realpath "$2")
work=$(realpath -m "${3:-build/spare_map_fails}")
mkdir -p "$work"

run_map() {
  A0_ODB=$1 B0_ODB=$2 RESULTS=$3 MAP=$work/$4/spare_map.tsv \
    openroad -no_init -threads 2 -exit scripts/spare_map.tcl >"$work/$4.log" 2>&1
}

source tests/edit_database.sh

passed=0
failed=0
report() {
  if [ "$2" = yes ]; then
    echo "$1: as expected ($3)"
    passed=$((passed + 1))
  else
    echo "$1: NOT as expected ($3), see $work/$1.log"
    failed=$((failed + 1))
  fi
}

used_list() {
  awk -F '\t' '!/^#/ && $10 == "used" { print $1 }' "$work/$1/spare_map.tsv" 2>/dev/null | sort | tr '\n' ' '
}

# A0 alone: every spare listed, none used
run_map "$odb" "" "$results" a0_only
rc=$?
rows=$(awk -F '\t' '!/^#/ && NR > 2' "$work/a0_only/spare_map.tsv" 2>/dev/null | wc -l)
listed=$(($(wc -l <"$results/spare_cells.tsv") - 1))
marked=$(awk -F '\t' '!/^#/ && NR > 2 && $10 != "-"' "$work/a0_only/spare_map.tsv" 2>/dev/null | wc -l)
[ $rc -eq 0 ] && [ "$rows" -eq "$listed" ] && [ "$marked" -eq 0 ] && grep -q '^# A0 only' "$work/a0_only/spare_map.tsv"
report a0_only "$([ $? -eq 0 ] && echo yes || echo no)" "exit $rc, $rows of $listed spares, $marked marked"

# A0 missing
run_map "$work/missing.odb" "" "$results" a0_missing
rc=$?
report a0_missing "$([ $rc -ne 0 ] && echo yes || echo no)" "exit $rc"

# scan chain file missing
mkdir -p "$work/no_chains"
cp "$results/spare_cells.tsv" "$work/no_chains/"
run_map "$odb" "" "$work/no_chains" chains_missing
rc=$?
report chains_missing "$([ $rc -ne 0 ] && echo yes || echo no)" "exit $rc"

# B0 that takes two gates and one flop: a NAND2 input and a flop's D move
# from their ties to a register output, and the NAND2 output drives an
# inverter. The scan input of another spare flop moves with its whole net
# to a new one, with the same driver, and must not count as used.
gate=$(awk -F '\t' 'NR > 1 && $2 ~ /_nand2_0$/ { print $2; exit }' "$results/spare_cells.tsv")
flop=$(awk -F '\t' 'NR > 1 && $2 ~ /_flop_0$/ { print $2; exit }' "$results/spare_cells.tsv")
inverter=$(awk -F '\t' 'NR > 1 && $2 ~ /_inv_0$/ { print $2; exit }' "$results/spare_cells.tsv")
linked=$(awk -F '\t' 'NR > 1 && $2 ~ /_flop_1$/ { print $2; exit }' "$results/spare_cells.tsv")
edit_database b0_used "
  foreach inst [\$block getInsts] {
    if { ![string match spare_* [\$inst getName]] && [string match SDFH* [[\$inst getMaster] getName]] } { break }
  }
  set logic [[\$inst findITerm QN] getNet]
  foreach {name pin} {$gate A $flop D} {
    set iterm [[\$block findInst \$name] findITerm \$pin]
    [\$iterm getInst] setDoNotTouch 0
    \$iterm disconnect
    \$iterm connect \$logic
  }
  set net [odb::dbNet_create \$block spare_map_test_net]
  [[\$block findInst $gate] findITerm Y] connect \$net
  set iterm [[\$block findInst $inverter] findITerm A]
  [\$iterm getInst] setDoNotTouch 0
  \$iterm disconnect
  \$iterm connect \$net
  set link [[[\$block findInst $linked] findITerm SI] getNet]
  set moved [odb::dbNet_create \$block spare_map_test_link]
  foreach iterm [\$link getITerms] {
    [\$iterm getInst] setDoNotTouch 0
    \$iterm disconnect
    \$iterm connect \$moved
  }" || { echo "b0_used: edit failed, see $work/b0_used.edit.log"; exit 1; }
run_map "$odb" "$work/b0_used.odb" "$results" b0_used
rc=$?
used=$(used_list b0_used)
expected=$(printf '%s\n' "$gate" "$flop" "$inverter" | sort | tr '\n' ' ')
report b0_used "$([ $rc -eq 0 ] && [ "$used" = "$expected" ] && echo yes || echo no)" "exit $rc, used: $used"

# B0 with a spare moved, and with one removed
victim=$(awk -F '\t' 'NR > 1 && $2 ~ /_xor2_0$/ { print $2; exit }' "$results/spare_cells.tsv")
edit_database b0_moved "
  set inst [\$block findInst $victim]
  \$inst setDoNotTouch 0
  set location [\$inst getLocation]
  \$inst setLocation [expr { [lindex \$location 0] + 216 }] [lindex \$location 1]" \
  || { echo "b0_moved: edit failed, see $work/b0_moved.edit.log"; exit 1; }
run_map "$odb" "$work/b0_moved.odb" "$results" b0_moved
rc=$?
report b0_moved "$([ $rc -ne 0 ] && grep -q "$victim moved" "$work/b0_moved.log" && echo yes || echo no)" "exit $rc"

edit_database b0_removed "
  set inst [\$block findInst $victim]
  \$inst setDoNotTouch 0
  odb::dbInst_destroy \$inst" || { echo "b0_removed: edit failed, see $work/b0_removed.edit.log"; exit 1; }
run_map "$odb" "$work/b0_removed.odb" "$results" b0_removed
rc=$?
report b0_removed "$([ $rc -ne 0 ] && grep -q "$victim is not in B0" "$work/b0_removed.log" && echo yes || echo no)" "exit $rc"

rm -f "$work"/b0_*.odb
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
