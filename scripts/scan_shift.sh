#!/bin/bash
# usage: scripts/scan_shift.sh NETLIST CHAIN_FILE [MODEL.v ...]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
chain_file=$(realpath "$2")
shift 2
if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root"/models/*.v)
fi
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "scan shift: model $model not found"; exit 1; }
done
threads=${THREADS:-2}
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift}
mkdir -p "$work"

# cell models from the kit's typical Liberty, every Vt
"$root/scripts/liberty_models.sh" "$work/cells.v" || { echo "scan shift: cell models not made, see $work/cells.v.log"; exit 1; }

# chain lengths from the stitching order
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain=$chain 'NR > 1 && $1 == chain { count++ } END { print count + 0 }' "$chain_file")
  if [ "$length" -eq 0 ]; then
    echo "scan shift: chain $chain is not in $chain_file"
    exit 1
  fi
  plusargs+=("+length$chain=$length")
done

# the run is a few thousand cycles, so the C++ is built unoptimized
verilator --binary --timing -j "$threads" --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
  "$work/cells.v" "$root/tests/scan_shift/icg_model.v" "$root/tests/scan_shift/icg_sizes_model.v" "${models[@]}" "$netlist" \
  "$root/tests/scan_shift/scan_shift_tb.sv" >"$work/verilator.log" 2>&1 \
  || { tail -20 "$work/verilator.log"; echo "scan shift: netlist did not compile"; exit 1; }
"$work/obj/scan_shift" "${plusargs[@]}"
