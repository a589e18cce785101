#!/bin/bash
# usage: tests/b0_trial_fails.sh RESULTS_FOLDER [PARASITICS_FOLDER]
# The trial B0 stops on a setup miss at the slow corner, on a hold miss at
# the fast corner and on a changed net without a timing result, each made
# by an edit of the functional constraints in a copy of the scripts.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -ge 1 ] && [ $# -le 2 ] && [ -f "$1/6_final.odb" ] || { echo "usage: $0 RESULTS_FOLDER [PARASITICS_FOLDER]"; exit 1; }
results=$(realpath "$1")
parasitics=${2:+$(realpath "$2")}
work=${B0_TRIAL_FAILS_WORK:-$root/build/b0_trial_fails}
rm -rf "$work"
mkdir -p "$work"
status=0

# without the sign-off's parasitics, the final stage's extraction serves
# both corners
if [ -z "$parasitics" ]; then
  parasitics=$work/parasitics
  mkdir -p "$parasitics"
  ln -s "$results/6_final.spef" "$parasitics/SS.spef"
  ln -s "$results/6_final.spef" "$parasitics/FF.spef"
fi

# the flow's configuration is shared, the constraints are the copy's own
copy=$work/project
mkdir -p "$copy/eco" "$copy/constraints"
cp "$root/eco/b0_trial.sh" "$root/eco/b0_trial.tcl" "$root/eco/b0_change.tcl" "$copy/eco/"
ln -s "$root/flow" "$copy/flow"

expect_stop() {
  local name=$1 edit=$2 message=$3
  sed "$edit" "$root/constraints/func.sdc" >"$copy/constraints/func.sdc"
  if cmp -s "$root/constraints/func.sdc" "$copy/constraints/func.sdc"; then
    echo "$name: the edit changed nothing in constraints/func.sdc"
    status=1
    return
  fi
  if ODB=$results/6_final.odb RESULTS=$results OUT=$work/$name \
    SPEF_SLOW=$parasitics/SS.spef SPEF_FAST=$parasitics/FF.spef \
    "$copy/eco/b0_trial.sh" >"$work/$name.log" 2>&1; then
    echo "$name: the trial passed, expected to stop (see $work/$name.log)"
    status=1
  elif grep -q "b0: the trial fails.*$message" "$work/$name.log"; then
    echo "$name: stopped as expected: $(grep -o "b0: the trial fails.*" "$work/$name.log" | head -1)"
  else
    echo "$name: stopped for another reason (see $work/$name.log)"
    status=1
  fi
}

expect_stop period_cut 's/-name clk -period 1250 /-name clk -period 1200 /' \
  "at the slow corner: worst setup slack -[0-9.]* ps at "
expect_stop hold_margin 's/-hold 10 \[get_clocks clk\]/-hold 60 [get_clocks clk]/' \
  "at the fast corner: worst hold slack -[0-9.]* ps at "
expect_stop untimed_event '$a set_false_path -through [get_nets hook_unsupported_event]' \
  "no setup result through the changed net hook_unsupported_event"
exit $status
