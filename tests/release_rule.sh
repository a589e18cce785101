#!/bin/bash
# usage: [BENCH_DEFINES=-DREVISION_B0] tests/release_rule.sh RTL_FOLDER [TEST ...]
# The testbench on the RTL with the release-strobe assertions of
# tests/release_rule_check.sv bound into the scheduler (H1). The bench itself
# stays at the ports, so the assertions are built in here.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
if [ $# -lt 1 ] || [ ! -d "$1" ]; then
  echo "RELEASE RULE FAIL no RTL folder given"
  exit 1
fi
rtl=$(cd "$1" && pwd)
shift
tests=${*:-priority}
work=${RELEASE_RULE_WORK:-$root/build/release_rule}
rm -rf "$work"
mkdir -p "$work/cells"

# kit models of the hook cells
library=$(scripts/kit_models.sh "$work/cells") || { echo "kit models not found"; exit 1; }

# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j 4 ${BENCH_DEFINES:-} \
    --Mdir "$work/obj" --top-module dma_translator_tb -o bench -Itb -I"$rtl" \
    models/*.v tests/scan_shift/icg_model.v $library "$rtl"/*.v tb/*.sv tests/release_rule_check.sv \
    > "$work/build.log" 2>&1; then
  grep -m 5 "%Error" "$work/build.log"
  echo "RELEASE RULE FAIL the bench does not build, see $work/build.log"
  exit 1
fi

status=0
for test in $tests; do
  log="$work/run.$test.log"
  timeout 600 "$work/obj/bench" +test="$test" +period_ns=1.25 > "$log" 2>&1
  rc=$?
  fired=$(grep -c "H1:" "$log")
  if [ "$rc" -eq 0 ] && [ "$fired" -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ]; then
    echo "test $test: passed, no release strobe against the rule"
  else
    echo "test $test: failed (exit $rc, $fired H1 assertion messages), see $log"
    grep -m 3 "H1:\|ERROR\|BENCH FAIL" "$log"
    status=1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "RELEASE RULE PASS"
else
  echo "RELEASE RULE FAIL"
fi
exit "$status"
