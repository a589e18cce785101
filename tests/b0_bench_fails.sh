#!/bin/bash
# usage: tests/b0_bench_fails.sh [B0_RTL_FOLDER]
# Three faults planted in copies of the B0 RTL (make b0_rtl), each of which the
# testbench must catch at the ports with REVISION_B0 defined:
#   pointer   the priority pick loads the round-robin pointer (R10)
#   withheld  the tracker releases without waiting for a picking cycle (H1)
#   credit    a ring is released without credit for two picks (H1)
#   clear     a clearing write wins over an unsupported request in its cycle
# Passes only when every fault fails its test with the expected message.
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
source_rtl=${1:-build/b0/rtl}
work=${B0_FAULTS_WORK:-$root/build/b0_bench_fails}
if [ ! -f "$source_rtl/eco_hooks.v" ] || ! grep -q "release_strobe" "$source_rtl/eco_hooks.v"; then
  echo "B0 FAULTS FAIL $source_rtl is not the B0 RTL (make b0_rtl)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/cells"

library=$(scripts/kit_models.sh "$work/cells") || { echo "kit models not found"; exit 1; }

# name, file, text replaced, replacement, test, and the message the bench must print
faults=(
  "pointer#eco_hooks.v#.B(select_n), .Y(pointer_load)#.B(1'b1), .Y(pointer_load)#priority#priority fairness: streaming ring"
  "withheld#miss_tracker.v#candidate_release = candidate_found & release_allowed;#candidate_release = candidate_found;#priority#replay reached AR"
  "credit#ring_slice.v#assign release_candidate = blocked & ~queued & done_mask[wait_q] & head_credit;#assign release_candidate = blocked & ~queued & done_mask[wait_q];#priority#released with the AW queue full"
  "clear#eco_hooks.v#unsupported_event | (unsupported_seen & ~bit12_clear)#(unsupported_event | unsupported_seen) & ~bit12_clear#sticky#no trial left bit 12 set with bit 11 clear"
)

status=0
for fault in "${faults[@]}"; do
  IFS='#' read -r name file old new test message <<< "$fault"
  rtl="$work/$name/rtl"
  mkdir -p "$work/$name"
  cp -r "$source_rtl" "$rtl"
  python3 - "$rtl/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, 'w').write(text.replace(old, new))
PY
  if [ $? -ne 0 ]; then
    echo "fault $name: the text to change was not found in $file"
    status=1
    continue
  fi
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j 4 -DREVISION_B0 \
      --Mdir "$work/$name/obj" --top-module dma_translator_tb -o bench -Itb -I"$rtl" \
      models/*.v tests/scan_shift/icg_model.v $library "$rtl"/*.v tb/*.sv > "$work/$name/build.log" 2>&1; then
    echo "fault $name: the bench does not build, see $work/$name/build.log"
    status=1
    continue
  fi
  timeout 600 "$work/$name/obj/bench" +test="$test" +period_ns=1.25 > "$work/$name/run.log" 2>&1
  if grep -q "BENCH FAIL" "$work/$name/run.log" && grep -q "$message" "$work/$name/run.log"; then
    echo "fault $name: caught by +test=$test ($(grep -m 1 "ERROR" "$work/$name/run.log" | cut -c1-120))"
  else
    echo "fault $name: NOT caught by +test=$test, see $work/$name/run.log"
    status=1
  fi
done
exit "$status"
