#!/bin/bash
# usage: tests/release_rule_fails.sh
# A copy of rtl/ whose tracker releases a ring without waiting for a cycle
# that picks (release_allowed dropped), run through tests/release_rule.sh.
# Passes only when the H1 assertion fires.
set -u
cd "$(dirname "$0")/.."
work=${RELEASE_RULE_WORK:-build/release_rule_fails}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i 's/candidate_release = candidate_found & release_allowed;/candidate_release = candidate_found;/' "$work/rtl/miss_tracker.v"
if cmp -s rtl/miss_tracker.v "$work/rtl/miss_tracker.v"; then
  echo "release rule fault: the release_allowed gating was not found in rtl/miss_tracker.v"
  exit 1
fi

RELEASE_RULE_WORK="$work/run" tests/release_rule.sh "$work/rtl" priority > "$work/run.log" 2>&1
rc=$?
if [ "$rc" -ne 0 ] && grep -q "H1: release strobe for ring .* in a withheld cycle" "$work/run/run.priority.log"; then
  echo "release without release_allowed: caught ($(grep -m 1 -o 'H1: release strobe for ring [0-9]* in a withheld cycle' "$work/run/run.priority.log"))"
  exit 0
fi
echo "release without release_allowed: NOT caught (exit $rc), see $work/run.log"
exit 1
