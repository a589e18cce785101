#!/bin/bash
# usage: scripts/handoff.sh RESULTS_FOLDER OUTPUT_FOLDER [SIGNOFF_FOLDER]
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 RESULTS_FOLDER OUTPUT_FOLDER [SIGNOFF_FOLDER]" >&2
  exit 2
fi
results=$(realpath -m "$1")
mkdir -p "$2"
out=$(realpath "$2")
signoff=${3:+$(realpath -m "$3")}
threads=${THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7

fail() {
  echo "handoff: $*" >&2
  exit 1
}

odb=$results/6_final.odb
gds=$results/6_final.gds
for file in "$odb" "$gds"; do
  [ -s "$file" ] || fail "no $file"
done
hash=$(sha256sum "$odb" | cut -c1-64)
views=$out/views.tsv

# the views are made again when the content of their inputs changes: the
# database, the GDS, the scripts, the constraints, the flow's configuration,
# the sign-off folder named and the thread count
inputs_hash=$( { echo "$hash $threads ${signoff:-}"; sha256sum <"$gds"; cat "$0" "$root/flow/handoff.tcl" \
  "$root/flow/handoff_lef.tcl" "$root/constraints/func.sdc" "$root/constraints/shift.sdc" "$root/flow/config.mk"; } \
  | sha256sum | cut -c1-64 )
stamp=$out/inputs.sha256
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$inputs_hash" ] && [ -f "$views" ]; then
  kept=1
  for file in $(tail -n +3 "$views" | cut -f2); do
    [ -s "$out/$file" ] || kept=0
  done
  if [ $kept = 1 ]; then
    tail -n +2 "$views" | column -t -s $'\t'
    echo "handoff: inputs unchanged, views in $out kept"
    exit 0
  fi
fi
rm -f "$stamp"
rm -rf "$out/work" "$out/logs"
mkdir -p "$out/work" "$out/logs"
printf '# database %s, sha256 %s\nview\tfile\tmade by\tseconds\n' "$odb" "$hash" >"$views"

# constraints of the timing models: without the port driver, which the
# model would count into every arc, the clock port's included
sed -e ':join' -e '/\\$/{N;s/\\\n/ /;bjoin' -e '}' "$root/constraints/func.sdc" \
  | grep -v '^\s*set_driving_cell\s' >"$out/work/func_model.sdc"
if grep -q 'set_driving_cell\|-lib_cell' "$out/work/func_model.sdc"; then
  fail "liberty: constraints/func.sdc sets a driving cell in a form that is not removed"
fi

# liberty lists of the flow, the macros' typical views in every corner
flow_variable() {
  make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
    FLOW_HOME="$FLOW_HOME" WORK_HOME="$out/work/flow" "print-$1" | sed "s/^$1: *//"
}
SS_LIB_FILES=$(flow_variable SLOW_LIB_FILES)
TT_LIB_FILES="$(flow_variable TC_NLDM_LIB_FILES) $(flow_variable ADDITIONAL_LIBS)"
FF_LIB_FILES=$(flow_variable FAST_LIB_FILES)
RCX_RULES=$(flow_variable RCX_RULES)
TECH_LEF=$(flow_variable TECH_LEF)
for list in "$SS_LIB_FILES" "$TT_LIB_FILES" "$FF_LIB_FILES" "$RCX_RULES" "$TECH_LEF"; do
  [ -n "${list// /}" ] || fail "a Liberty list, the extraction rules or the technology LEF is missing from the flow's configuration"
done
export SS_LIB_FILES TT_LIB_FILES FF_LIB_FILES RCX_RULES TECH_LEF

# one OpenROAD session: name, view, corners, then more variables
session() {
  local name=$1
  env HANDOFF_VIEW="$2" HANDOFF_CORNERS="$3" HANDOFF_ODB="$odb" HANDOFF_OUT="$out" "${@:4}" \
    openroad -no_init -no_splash -threads "$threads" -exit "$root/flow/handoff.tcl" >"$out/logs/$name.log" 2>&1 \
    || fail "$name failed, see $out/logs/$name.log"
}

record() {
  local view=$1 file=$2 made_by=$3 start=$4
  [ -s "$out/$file" ] || fail "$view: $out/$file is missing or empty"
  printf '%s\t%s\t%s\t%d\n' "$view" "$file" "$made_by" $(( $(date +%s) - start )) >>"$views"
}

# gds
start=$(date +%s)
cp "$gds" "$out/dma_translator.gds"
record gds dma_translator.gds "copy of $gds" "$start"

# parasitics: the sign-off's own extraction when its report names this
# database, else an extraction here with the platform's rules
start=$(date +%s)
parasitics=${signoff:+$signoff/parasitics}
if [ -n "$signoff" ] && [ -f "$signoff/report.json" ] && grep -q "\"$hash\"" "$signoff/report.json" \
  && [ -s "$parasitics/SS.spef" ] && [ -s "$parasitics/TT.spef" ] && [ -s "$parasitics/FF.spef" ]; then
  for corner in SS TT FF; do
    cp "$parasitics/$corner.spef" "$out/dma_translator_$corner.spef"
    record "spef $corner" "dma_translator_$corner.spef" "copy of $parasitics/$corner.spef" "$start"
  done
else
  session spef spef SS
  for corner in SS TT FF; do
    cp "$out/work/extracted.spef" "$out/dma_translator_$corner.spef"
    record "spef $corner" "dma_translator_$corner.spef" "extract_parasitics, $(basename "$RCX_RULES")" "$start"
  done
fi

# abstract, with the notch left open
start=$(date +%s)
session lef lef SS
tclsh "$root/flow/handoff_lef.tcl" "$out/work/abstract.lef" "$out/work/notch.txt" "$out/dma_translator.lef" \
  || fail "lef: the notch could not be cut from the obstructions"
record lef dma_translator.lef "write_abstract_lef -bloat_occupied_layers, notch cut out" "$start"

# netlist
start=$(date +%s)
session netlist netlist SS
record netlist dma_translator.v "write_verilog without physical-only cells" "$start"

# liberty, one corner a session: with several loaded, every view gets the
# slow corner's clock-to-output
for corner in SS TT FF; do
  start=$(date +%s)
  session "liberty_$corner" liberty "$corner"
  sed "s|^  comment *: \"\";|  comment : \"written by make handoff (flow/handoff.tcl), write_timing_model at $corner, mode func\";|" \
    "$out/work/dma_translator_$corner.lib" >"$out/dma_translator_$corner.lib"
  grep -q '^  comment : "written by make handoff' "$out/dma_translator_$corner.lib" \
    || fail "liberty $corner: no comment line in the model"
  record "liberty $corner" "dma_translator_$corner.lib" "write_timing_model, func mode without the port driver, supplies as pg_pin" "$start"
done

# the Liberty views read back, their signal pins against the LEF view's
session liberty_check liberty_check "SS TT FF"
grep '^liberty check' "$out/logs/liberty_check.log"

# constraints by mode, with the port budgets resolved on this layout
for mode in func shift; do
  start=$(date +%s)
  session "sdc_$mode" sdc "SS TT FF" HANDOFF_SDC="$root/constraints/$mode.sdc" HANDOFF_MODE="$mode"
  record "sdc $mode" "dma_translator_$mode.sdc" "write_sdc after constraints/$mode.sdc" "$start"
done

echo "$inputs_hash" >"$stamp"
tail -n +2 "$views" | column -t -s $'\t'
echo "handoff: views in $out"
