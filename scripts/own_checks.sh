#!/bin/bash
# usage: scripts/own_checks.sh RESULTS_FOLDER
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 1 ] || [ ! -d "$1" ]; then
  echo "usage: $0 RESULTS_FOLDER" >&2
  exit 2
fi
results=$(realpath "$1")
out=${OWN_CHECKS_DIR:-$root/build/own_checks}
threads=${THREADS:-2}
odb=${ODB:-$results/6_final.odb}
spef=${SPEF:-}
if [ -z "$spef" ] && [ -f "$results/6_final.spef" ]; then
  spef=$results/6_final.spef
fi
netlist=$results/6_final.v
# B0 keeps A0's chains, whose order lies in A0's results
chains=${SCAN_CHAINS:-$results/scan_chains.tsv}
mkdir -p "$out"
summary=$out/summary.txt
printf 'check\tverdict\tfigure\tlimit\n' >"$summary"

# layout checks
ODB=$odb RESULTS=$results SPEF=$spef openroad -no_init -threads "$threads" -exit "$root/scripts/layout_checks.tcl" \
  >"$out/layout_checks.log" 2>&1
for key in utilization slvt_share spares spare_reach clock_insertion clock_skew clock_group_skew; do
  line=$(grep -m 1 "^CHECK $key " "$out/layout_checks.log")
  if [ -z "$line" ]; then
    printf '%s\tFAIL\tno result, see %s\t\n' "$key" "$out/layout_checks.log" >>"$summary"
    continue
  fi
  echo "$line" | awk '{ sub(/^figure=/, "", $4); sub(/^limit=/, "", $5); printf "%s\t%s\t%s\t%s\n", $2, $3, $4, $5 }' >>"$summary"
done

# scan shift through every chain
if [ -f "$netlist" ] && [ -f "$chains" ]; then
  SCAN_SHIFT_WORK=$out/scan_shift THREADS=$threads "$root/scripts/scan_shift.sh" "$netlist" "$chains" \
    >"$out/scan_shift.log" 2>&1
  rc=$?
  figure=$(grep -c '^chain .* bits shifted through' "$out/scan_shift.log")
  if [ "$rc" -eq 0 ] && grep -q '^scan shift: PASS' "$out/scan_shift.log"; then
    printf 'scan_shift\tPASS\t%s of 8 chains\t8 chains\n' "$figure" >>"$summary"
  else
    printf 'scan_shift\tFAIL\t%s of 8 chains\t8 chains\n' "$figure" >>"$summary"
  fi
else
  printf 'scan_shift\tFAIL\tno %s or %s\t8 chains\n' "$netlist" "$chains" >>"$summary"
fi

# four-state reset check of the final netlist
XCHECK_DIR=$out/xcheck_reset "$root/scripts/xcheck_reset.sh" "$netlist" >"$out/xcheck_reset.log" 2>&1
rc=$?
verdict=$(grep -m 1 '^XCHECK \(PASS\|FAIL\)' "$out/xcheck_reset.log")
figure=$(echo "${verdict:-no verdict}" | sed 's/^XCHECK \(PASS\|FAIL\) //; s/\t/ /g')
if [ "$rc" -eq 0 ] && [[ "$verdict" == "XCHECK PASS"* ]]; then
  printf 'xcheck_reset\tPASS\t%s\tno unknown control output\n' "$figure" >>"$summary"
else
  printf 'xcheck_reset\tFAIL\t%s\tno unknown control output\n' "$figure" >>"$summary"
fi

column -t -s $'\t' "$summary"

# a failure stops the run unless signoff/pending lists its key
status=0
pending=$(awk '!/^#/ && NF { print $1 }' "$root/signoff/pending" 2>/dev/null)
while IFS=$'\t' read -r key verdict figure limit; do
  [ "$verdict" = FAIL ] || continue
  if echo "$pending" | grep -qx "$key"; then
    echo "$key: FAIL, listed in signoff/pending"
  else
    echo "$key: FAIL"
    status=1
  fi
done < <(tail -n +2 "$summary")
echo "own checks: summary in $summary, logs in $out"
exit $status
