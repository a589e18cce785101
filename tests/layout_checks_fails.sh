#!/bin/bash
# usage: tests/layout_checks_fails.sh ODB RESULTS_FOLDER
set -u
cd "$(dirname "$0")/.."
odb=$(realpath "$1")
results=$(realpath "$2")
work=${LAYOUT_CHECKS_FAILS_WORK:-build/layout_checks_fails}
mkdir -p "$work"

run_checks() {
  env "${@:4}" ODB="$1" RESULTS="$2" openroad -no_init -threads 2 -exit scripts/layout_checks.tcl >"$3" 2>&1
}

figure() {
  awk -v name="$2" '$1 == "CHECK" && $2 == name { sub(/^figure=/, "", $4); sub(/[%a-z]+$/, "", $4); print $4 }' "$1"
}

verdict() {
  awk -v name="$2" '$1 == "CHECK" && $2 == name { print $3 }' "$1"
}

# limits at the measured figures, so that every check passes before each
# case makes one of them fail
run_checks "$odb" "$results" "$work/measured.log"
relaxed=(
  UTILIZATION_TARGET="$(figure "$work/measured.log" utilization)"
  SLVT_LIMIT="$(awk -v share="$(figure "$work/measured.log" slvt_share)" 'BEGIN { print (share > 28 ? share + 1 : 28) }')"
  INSERTION_LIMIT="$(awk -v ps="$(figure "$work/measured.log" clock_insertion)" 'BEGIN { print (ps > 300 ? ps + 1 : 300) }')"
  SKEW_LIMIT="$(awk -v ps="$(figure "$work/measured.log" clock_skew)" 'BEGIN { print (ps > 40 ? ps + 1 : 40) }')"
  GROUP_SKEW_LIMIT="$(awk -v ps="$(figure "$work/measured.log" clock_group_skew)" 'BEGIN { print (ps > 20 ? ps + 1 : 20) }')"
)
run_checks "$odb" "$results" "$work/relaxed.log" "${relaxed[@]}"
if ! grep -q '^layout checks: PASS' "$work/relaxed.log"; then
  echo "relaxed limits: the checks do not pass on $odb, see $work/relaxed.log"
  exit 1
fi

# scratch copies of the database and the spare map
source tests/edit_database.sh

status=0
for case in utilization_target slvt_limit spare_removed spare_flop_swapped spare_flop_gated spare_cluster_unlisted spare_map_missing \
  insertion_limit macro_clock_open skew_limit group_skew_limit; do
  case_odb=$odb
  case_results=$results
  limits=("${relaxed[@]}")
  case $case in
    utilization_target)
      item=utilization
      limits+=(UTILIZATION_TARGET="$(awk -v value="$(figure "$work/relaxed.log" utilization)" 'BEGIN { print value - 5 }')") ;;
    slvt_limit)
      item=slvt_share
      limits+=(SLVT_LIMIT="$(awk -v value="$(figure "$work/relaxed.log" slvt_share)" 'BEGIN { print value / 2 }')") ;;
    spare_removed)
      item=spares
      victim=$(awk -F '\t' 'NR > 1 && $3 ~ /^XOR2/ { print $2; exit }' "$results/spare_cells.tsv")
      edit_database $case "set inst [\$block findInst $victim]
        \$inst setDoNotTouch 0
        odb::dbInst_destroy \$inst" || { echo "$case: edit failed, see $work/$case.edit.log"; status=1; continue; }
      case_odb=$work/$case.odb ;;
    spare_flop_swapped)
      # another drive of SDFH passes; another scan flop (SDFL) does not
      item=spares
      victim=$(awk -F '\t' 'NR > 1 && $3 ~ /^SDFH/ { print $2; exit }' "$results/spare_cells.tsv")
      edit_database $case "set inst [\$block findInst $victim]
        \$inst swapMaster [[ord::get_db] findMaster SDFLx1_ASAP7_75t_L]" \
        || { echo "$case: edit failed, see $work/$case.edit.log"; status=1; continue; }
      case_odb=$work/$case.odb ;;
    spare_flop_gated)
      item=spares
      victim=$(awk -F '\t' 'NR > 1 && $3 ~ /^SDFH/ { print $2; exit }' "$results/spare_cells.tsv")
      edit_database $case "foreach inst [\$block getInsts] {
          if { [string match ICG* [[\$inst getMaster] getName]] } { break }
        }
        set clock_pin [[\$block findInst $victim] findITerm CLK]
        \$clock_pin disconnect
        \$clock_pin connect [[\$inst findITerm GCLK] getNet]" \
        || { echo "$case: edit failed, see $work/$case.edit.log"; status=1; continue; }
      case_odb=$work/$case.odb ;;
    spare_cluster_unlisted)
      # the cluster nearest the middle of the west arm leaves a hole of
      # about one grid pitch (38 um)
      item=spare_reach
      case_results=$work/$case
      mkdir -p "$case_results"
      cluster=$(awk -F '\t' 'NR > 1 { print $1, $4, $5 }' "$results/spare_cells.tsv" | awk '
        { x[$1] += $2; y[$1] += $3; n[$1]++; if ($2 > right) right = $2; if ($3 > top) top = $3 }
        END {
          for (name in n) {
            distance = (x[name] / n[name] - right * 0.3) ^ 2 + (y[name] / n[name] - top * 0.5) ^ 2
            if (best == "" || distance < best_distance) { best = name; best_distance = distance }
          }
          print best
        }')
      awk -F '\t' -v cluster="$cluster" 'NR == 1 || $1 != cluster' "$results/spare_cells.tsv" >"$case_results/spare_cells.tsv" ;;
    spare_map_missing)
      item=spares
      case_results=$work/$case
      mkdir -p "$case_results"
      rm -f "$case_results/spare_cells.tsv" ;;
    insertion_limit)
      item=clock_insertion
      limits+=(INSERTION_LIMIT="$(awk -v value="$(figure "$work/relaxed.log" clock_insertion)" 'BEGIN { print value * 0.9 }')") ;;
    macro_clock_open)
      item=clock_insertion
      edit_database $case "foreach inst [\$block getInsts] {
          if { [\$inst isBlock] } { break }
        }
        foreach iterm [\$inst getITerms] {
          if { [[\$iterm getMTerm] getSigType] == \"CLOCK\" } { \$iterm disconnect }
        }" || { echo "$case: edit failed, see $work/$case.edit.log"; status=1; continue; }
      case_odb=$work/$case.odb ;;
    skew_limit)
      item=clock_skew
      limits+=(SKEW_LIMIT="$(awk -v value="$(figure "$work/relaxed.log" clock_skew)" 'BEGIN { print value * 0.5 }')") ;;
    group_skew_limit)
      item=clock_group_skew
      limits+=(GROUP_SKEW_LIMIT="$(awk -v value="$(figure "$work/relaxed.log" clock_group_skew)" 'BEGIN { print value * 0.5 }')") ;;
  esac
  run_checks "$case_odb" "$case_results" "$work/$case.log" "${limits[@]}"
  rc=$?
  after=$(verdict "$work/$case.log" $item)
  if [ "$rc" -ne 0 ] && [ "$after" = FAIL ]; then
    echo "$case: $item failed as expected ($(grep -m 1 "^CHECK $item " "$work/$case.log" | cut -d ' ' -f 4-);" \
      "$(grep "^  $item: " "$work/$case.log" | tail -n 1 | sed "s/^  $item: //"))"
  else
    echo "$case: NOT caught (exit $rc, $item PASS before and ${after:-no verdict} after)"
    status=1
  fi
done
exit $status
