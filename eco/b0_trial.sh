#!/bin/sh
set -e
project=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
: "${ODB:?set ODB to the A0 database}"
: "${RESULTS:?set RESULTS to the folder with spare_cells.tsv}"
: "${OUT:?set OUT to the folder for the reports and the trial netlist}"
mkdir -p "$OUT"

flow_variable() {
  make --no-print-directory -s -f "$flow_home/Makefile" DESIGN_CONFIG="$project/flow/config.mk" \
    FLOW_HOME="$flow_home" WORK_HOME="$OUT/flow" "print-$1" | sed "s/^$1: *//"
}
PLATFORM_DIR=$flow_home/platforms/asap7
export ODB RESULTS PLATFORM_DIR

# one corner a session: setup at the slow corner, hold at the fast one,
# each with its own SPEF when one is given (SPEF_SLOW, SPEF_FAST)
for corner in slow fast; do
  if [ "$corner" = slow ]; then
    LIB_FILES=$(flow_variable SLOW_LIB_FILES)
    SPEF=${SPEF_SLOW:-}
    NETLIST=$OUT/b0_trial.v
  else
    LIB_FILES=$(flow_variable FAST_LIB_FILES)
    SPEF=${SPEF_FAST:-}
    NETLIST=
  fi
  CORNER=$corner REPORT=$OUT/b0_trial_$corner.rpt
  export LIB_FILES SPEF NETLIST CORNER REPORT
  rm -f "$REPORT"
  openroad -no_init -no_splash -exit -threads "${NUM_CORES:-2}" "$project/eco/b0_trial.tcl" \
    > "$OUT/b0_trial_$corner.log" 2>&1 || { tail -20 "$OUT/b0_trial_$corner.log"; exit 1; }
  cat "$REPORT"
done
