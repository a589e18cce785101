#!/bin/sh
# usage: scripts/xcheck_reset.sh RTL_FOLDER | NETLIST.v
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_DIR:-$root/build/xcheck_reset}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ $# -ne 1 ]; then
    echo "usage: $0 RTL_FOLDER | NETLIST.v" >&2
    echo "XCHECK FAIL no design given"
    exit 1
fi

mkdir -p "$out"
rm -f "$out/sim" "$out/compile.log" "$out/run.log"

# design sources: the RTL folder's files (whose ECO hooks are kit cells) or a netlist
if [ -d "$1" ]; then
    design="$1/*.v"
else
    if [ ! -f "$1" ]; then
        echo "XCHECK FAIL netlist $1 not found"
        exit 1
    fi
    design=$1
fi
regular="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
library=$regular

# the kit has models of the regular threshold only; other thresholds behave the same, so they get renamed copies
for flavour in L SL SRAM; do
    # shellcheck disable=SC2086
    if grep -q "_ASAP7_75t_$flavour\b" $design; then
        for file in $regular; do
            name=$(basename "$file" .v)
            awk '/^primitive/,/^endprimitive/ {next} {print}' "$file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/${name}_$flavour.v"
            library="$library $out/${name}_$flavour.v"
        done
    fi
done

# shellcheck disable=SC2086
if ! iverilog -g2012 -o "$out/sim" -s xcheck_reset_tb "$root/tests/xcheck_reset_tb.v" $design "$root"/models/*.v $library > "$out/compile.log" 2>&1; then
    grep -m 5 -i error "$out/compile.log"
    echo "XCHECK FAIL the design does not build, see $out/compile.log"
    exit 1
fi

vvp -n "$out/sim" > "$out/run.log" 2>&1
grep -v '^VCD\|^$' "$out/run.log" | tail -n 12
if grep -q '^XCHECK PASS' "$out/run.log"; then
    exit 0
fi
grep -q '^XCHECK FAIL' "$out/run.log" || echo "XCHECK FAIL the simulation ended without a verdict, see $out/run.log"
exit 1
