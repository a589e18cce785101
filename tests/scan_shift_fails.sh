#!/bin/bash
# usage: tests/scan_shift_fails.sh NETLIST CHAIN_FILE [MODEL.v ...]
set -u
cd "$(dirname "$0")/.."
netlist=$1
chain_file=$2
shift 2
work=build/scan_shift_fails
mkdir -p "$work"

length=$(awk '$1 == 3 { count++ } END { print count + 0 }' "$chain_file")
victim=$(awk -v middle=$((length / 2)) '$1 == 3 && $2 == middle { print $3 }' "$chain_file" | sed 's/\\\([][]\)/\1/g')
awk -v name="$victim" '
  index($0, " " name " (") || index($0, "\\" name " ") { inside = 1 }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()") }
  inside && /\);/ { inside = 0 }
  { print }
' "$netlist" >"$work/cut.v"
if cmp -s "$netlist" "$work/cut.v"; then
  echo "scan shift cut: $victim not found in $netlist"
  exit 1
fi

SCAN_SHIFT_WORK="$work/run" scripts/scan_shift.sh "$work/cut.v" "$chain_file" "$@" >"$work/cut.log" 2>&1
rc=$?
if [ "$rc" -ne 0 ] && grep -q "^chain 3: .* wrong" "$work/cut.log"; then
  echo "chain 3 cut at $victim: scan shift failed as expected ($(grep '^chain 3:' "$work/cut.log"))"
  exit 0
fi
echo "chain 3 cut at $victim: NOT caught (exit $rc)"
exit 1
