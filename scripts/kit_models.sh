#!/bin/bash
# usage: scripts/kit_models.sh OUT_FOLDER
# writes the kit's Verilog models of the hook cells' families, with renamed
# copies for SLVT, and prints their paths
set -u
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=$1
mkdir -p "$out"
for family in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  [ -f "$cells/asap7sc7p5t_$family.v" ] || { echo "kit_models: $cells/asap7sc7p5t_$family.v not found" >&2; exit 1; }
  for flavour in R SL; do
    awk '/^primitive/,/^endprimitive/ {next} {print}' "$cells/asap7sc7p5t_$family.v" |
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/${family}_$flavour.v"
    echo "$out/${family}_$flavour.v"
  done
done
