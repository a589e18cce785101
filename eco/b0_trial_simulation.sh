#!/bin/bash
# usage: eco/b0_trial_simulation.sh B0_RTL_DIR TRIAL_NETLIST WORK
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
[ $# -eq 3 ] || { echo "usage: $0 B0_RTL_DIR TRIAL_NETLIST WORK"; exit 1; }
rtl=$(realpath "$1")
netlist=$(realpath "$2")
work=$3
[ -d "$rtl" ] && ls "$rtl"/*.v >/dev/null || { echo "b0 trial simulation: no B0 RTL in $1 (make b0_rtl)"; exit 1; }
[ -s "$netlist" ] || { echo "b0 trial simulation: no trial netlist $2 (make b0_trial)"; exit 1; }
threads=${THREADS:-2}
mkdir -p "$work"

# cell models from the kit's typical Liberty, every Vt
"$root/scripts/liberty_models.sh" "$work/cells.v" || { echo "b0 trial simulation: cell models not made, see $work/cells.v.log"; exit 1; }

# the B0 bench's priority-pick and sticky-bit tests, on the B0 RTL and on
# the trial netlist; both must pass with the same seeds
tests=("+test=priority" "+test=sticky" "+test=random +seed=1")
status=0
for design in rtl netlist; do
  # the RTL holds kit cells too (clock gates and the ECO hooks)
  sources=("$work/cells.v" "$root/tests/scan_shift/icg_model.v" "$root/tests/scan_shift/icg_sizes_model.v" "$root"/models/*.v)
  if [ $design = rtl ]; then
    sources+=("$rtl"/*.v)
  else
    sources+=("$netlist")
  fi
  verilator --binary --timing -j "$threads" -DREVISION_B0 --timescale 1ns/1ps --top-module dma_translator_tb \
    --Mdir "$work/$design" -o bench -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
    -I"$root/tb" "${sources[@]}" "$root"/tb/*.sv >"$work/$design.verilator.log" 2>&1 \
    || { tail -20 "$work/$design.verilator.log"; echo "b0 trial simulation: the $design bench did not compile"; exit 1; }
  for test in "${tests[@]}"; do
    name=$(echo "$test" | tr -c 'a-z0-9\n' '_')
    # shellcheck disable=SC2086
    "$work/$design/bench" $test >"$work/$design.$name.log" 2>&1 || true
    if grep -q "^BENCH PASS" "$work/$design.$name.log"; then
      echo "b0 trial simulation: $design $test passed"
    else
      echo "b0 trial simulation: $design $test FAILED ($work/$design.$name.log)"
      grep -m 5 "ERROR\|BENCH FAIL" "$work/$design.$name.log" || tail -5 "$work/$design.$name.log"
      status=1
    fi
  done
done
exit $status
