#!/bin/sh
set -e
project=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
: "${ODB:?set ODB to the A0 database}"
: "${RESULTS:?set RESULTS to the folder with spare_cells.tsv}"

# the flow's slow Liberty list, macros included
SLOW_LIB_FILES=$(make --no-print-directory -s -f "$flow_home/Makefile" DESIGN_CONFIG="$project/flow/config.mk" \
  FLOW_HOME="$flow_home" WORK_HOME="$project/build/b0" print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: *//')
PLATFORM_DIR=$flow_home/platforms/asap7
export ODB RESULTS SLOW_LIB_FILES PLATFORM_DIR

openroad -no_init -no_splash -exit -threads "${NUM_CORES:-2}" "$project/eco/b0_trial.tcl"
