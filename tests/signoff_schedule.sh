#!/bin/bash
# usage: tests/signoff_schedule.sh
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
faults=0

fault() {
  echo "signoff schedule: $*" >&2
  faults=$((faults + 1))
}

# stage table on good and bad files
table=$root/scripts/stage_table.py
header='step\tstart\tend\tseconds\tpeak_gib\tstatus\tthreads\n'
started='route\t2026-01-05T10:00:00+00:00\t-\t-\t-\t-\t8\n'
ended='route\t2026-01-05T10:00:00+00:00\t2026-01-05T11:00:00+00:00\t3600\t38.52\t0\t8\n'
kept='synth\t2026-01-05T09:59:00+00:00\t2026-01-05T09:59:00+00:00\t0\t-\tkept\t8\n'
printf "$header$kept$started$ended" >"$work/good.tsv"
if ! "$table" "$work/good.tsv" >"$work/good.rst"; then
  fault "stage table refused a good step table"
elif ! grep -q '^\.\. list-table::' "$work/good.rst" \
  || ! grep -A3 'total, first start to last end' "$work/good.rst" | grep -q -- '- 61.0$'; then
  fault "stage table has no list-table or no total of 61.0 min"
fi
printf "$header$kept$started" >"$work/no_end.tsv"
printf "$header$started${ended/38.52/none}" >"$work/malformed.tsv"
printf "$header$started$ended" | cut -f1-6 >"$work/short.tsv"
for bad in no_end malformed short missing; do
  if "$table" "$work/$bad.tsv" >/dev/null 2>"$work/$bad.err" || ! grep -q '^stage_table: ' "$work/$bad.err"; then
    fault "stage table passed $bad.tsv"
  fi
done

# stubs: ORFS, the sign-off command, OpenROAD, Python and the project's
# step scripts each note their start and end in the events file. B0's
# synthesis takes longer than A0's stages up to global routing, so that
# detailed routing would start before it ends if nothing held it back.
stubs=$work/stubs
mkdir -p "$stubs/bin" "$stubs/orfs"
cat >"$stubs/step" <<'EOF'
#!/bin/bash
tool=$(basename "$0")
case $tool in
  handoff.sh) name=views_$(basename "$2") ;;
  own_checks.sh) name=own_checks_$(basename "$1") ;;
  signoff) name=signoff_$(basename "$2" .toml) ;;
  openroad) name=openroad_$(basename "${@: -1}" .tcl) ;;
  python-stub) name=$(basename "$1" .py) ;;
  *) name=${tool%.sh} ;;
esac
echo "$name start $(date +%s.%N)" >>"$STUB_EVENTS"
case $name in
  signoff_*) sleep 1.5 ;;
  *) sleep 0.5 ;;
esac
echo "$name end $(date +%s.%N)" >>"$STUB_EVENTS"
for failing in ${STUB_FAIL:-}; do
  [ "$failing" = "$name" ] && { echo "$name: planted failure"; exit 1; }
done
exit 0
EOF
chmod +x "$stubs/step"
for tool in signoff openroad python-stub; do
  cp "$stubs/step" "$stubs/bin/$tool"
done

cat >"$stubs/orfs/Makefile" <<'EOF'
RESULTS_DIR = $(WORK_HOME)/results/asap7/dma_translator/$(FLOW_VARIANT)
outputs_do-yosys = 1_2_yosys.v
outputs_do-1_synth = 1_synth.odb
outputs_do-floorplan = 2_floorplan.odb
outputs_do-3_3_place_gp = 3_3_place_gp.odb
outputs_do-place = 3_place.odb
outputs_do-cts = 4_cts.odb
outputs_do-5_1_grt = 5_1_grt.odb 5_1_grt.sdc
outputs_do-5_3_fillcell = 5_3_fillcell.odb
outputs_do-5_route = 5_route.odb
outputs_do-finish = 6_final.odb 6_final.v 6_final.spef
outputs_do-gds = 6_final.gds
outputs_5_b0 = 5_route.odb
stem = $(if $(filter run,$@),$(RUN_LOG_NAME_STEM),$@)
outputs = $(or $(outputs_$(stem)),$(if $(filter run,$@),$(stem).odb $(stem).sdc))

define step
	@echo "$(FLOW_VARIANT)/$(stem) start $$(date +%s.%N)" >>$(STUB_EVENTS)
	@sleep $(if $(filter b0,$(FLOW_VARIANT)),0.6,0.2)
	@mkdir -p $(RESULTS_DIR)
	@for file in $(outputs); do echo "$(FLOW_VARIANT)/$(stem)" >$(RESULTS_DIR)/$$file; done
	@echo "$(FLOW_VARIANT)/$(stem) end $$(date +%s.%N)" >>$(STUB_EVENTS)
	@! echo " $(STUB_FAIL) " | grep -q " $(FLOW_VARIANT)/$(stem) "
endef

do-%:
	$(step)

run:
	$(step)
EOF

project=$work/project
mkdir -p "$project"
cp -r "$root"/Makefile "$root"/rtl "$root"/flow "$root"/constraints "$root"/eco "$root"/scripts "$root"/signoff "$project"
for script in scripts/handoff.sh scripts/own_checks.sh eco/b0_trial.sh eco/b0_trial_simulation.sh; do
  cp "$stubs/step" "$project/$script"
done
export PATH=$stubs/bin:$PATH
export STUB_FAIL=
run_make() {
  make -C "$project" --no-print-directory FLOW_HOME="$stubs/orfs" PYTHON_EXE="$stubs/bin/python-stub" "$@"
}

# the order of a run's events: B0's synthesis beside A0's early stages and
# ended before detailed routing, the three pairs one after another with
# their steps side by side, and the trial before its simulation
pair_a="b0/5_b0 b0/do-finish b0/do-gds views_a0 own_checks_base"
pair_b="signoff_dma_translator views_b0 own_checks_b0"
pair_c="signoff_dma_translator_b0 b0_trial b0_trial_simulation gds_xor openroad_spare_map spare_map_image"
order_faults() {
  awk -v flow="$2" -v pair_a="$pair_a" -v pair_b="$pair_b" -v pair_c="$pair_c" '
    function first_start(list,   names, count, i, time) {
      count = split(list, names, " ")
      for (i = 1; i <= count; i++) {
        if (!(names[i] in start)) { print names[i] " did not run"; continue }
        if (time == "" || start[names[i]] < time) time = start[names[i]]
      }
      return time
    }
    function last_end(list,   names, count, i, time) {
      count = split(list, names, " ")
      for (i = 1; i <= count; i++) {
        if (!(names[i] in end)) { print names[i] " did not end"; continue }
        if (time == "" || end[names[i]] > time) time = end[names[i]]
      }
      return time
    }
    function before(earlier, later, what,   last, first) {
      last = last_end(earlier); first = first_start(later)
      if (last == "" || first == "" || last + 0 >= first + 0) print what
    }
    function beside(first, last, other) {
      if (!(first in start && last in end && other in start && start[first] < end[other] && start[other] < end[last]))
        print first " and " other " did not run side by side"
    }
    $2 == "start" && !($1 in start) { start[$1] = $3 }
    $2 == "end" { end[$1] = $3 }
    END {
      if (flow) {
        before("b0/do-1_synth", "base/do-5_2_route", "B0 synthesis had not ended when detailed routing started")
        if (!(start["b0/do-yosys-canonicalize"] < end["base/do-5_1_grt"]))
          print "B0 synthesis did not run beside A0 stages up to global routing"
        before("base/do-gds", pair_a, "a step of the first pair started before the final stage ended")
      }
      before(pair_a, pair_b, "the first and second pairs overlap")
      before(pair_b, pair_c, "the second and third pairs overlap")
      before("b0_trial", "b0_trial_simulation", "the trial simulation started before the trial ended")
      beside("b0/5_b0", "b0/do-gds", "views_a0"); beside("b0/5_b0", "b0/do-gds", "own_checks_base")
      split("views_b0 own_checks_b0", light, " ")
      for (i in light) beside("signoff_dma_translator", "signoff_dma_translator", light[i])
      split("b0_trial gds_xor openroad_spare_map", light, " ")
      for (i in light) beside("signoff_dma_translator_b0", "signoff_dma_translator_b0", light[i])
    }' "$1"
}

check_order() {
  local found
  found=$(order_faults "$1" "$2")
  if [ -n "$found" ]; then
    echo "$found" | sed 's/^/signoff schedule: /' >&2
    fault "order of the $3 release"
  fi
}

# the order check on planted events, with the second pair started early
planted=$work/planted.events
for name in $pair_a; do echo "$name start 10.0"; echo "$name end 12.0"; done >"$planted"
for name in $pair_b; do echo "$name start 11.5"; echo "$name end 14.0"; done >>"$planted"
for name in $pair_c; do echo "$name start 15.0"; echo "$name end 16.0"; done >>"$planted"
order_faults "$planted" "" | grep -q '^the first and second pairs overlap$' \
  || fault "the order check passed planted events with the first two pairs overlapping"

# make -n signoff writes nothing
if ! run_make -n signoff >"$work/dry_run.log" 2>&1; then
  fault "make -n signoff failed, see below"; tail -20 "$work/dry_run.log" >&2
elif [ -n "$(find "$project/build" -type f 2>/dev/null)" ]; then
  fault "make -n signoff wrote $(find "$project/build" -type f | head -3 | tr '\n' ' ')"
fi

# a release with every step passing, from an empty build folder
export STUB_EVENTS=$work/pass.events
results=$project/build/flow/results/asap7/dma_translator/base
if ! run_make signoff >"$work/pass.log" 2>&1; then
  fault "make signoff failed with every stub passing, see below"; tail -20 "$work/pass.log" >&2
fi
check_order "$STUB_EVENTS" flow passing
grep -q '^final: built from the vtswap stage (ECO=vt)$' "$work/pass.log" || fault "the log does not name the final stage's path"
[ "$(cat "$results/5_route.odb" 2>/dev/null)" = base/5_4_vt ] || fault "ECO=vt: 5_route.odb is not the threshold swaps' database"
grep -q '^base/5_5_eco ' "$STUB_EVENTS" && fault "ECO=vt ran the ECO stage"
table_rows=$(grep -c '^   \* - ' "$project/build/logs/steps.rst" 2>/dev/null)
# a header, 21 stages and steps, and the total
[ "${table_rows:-0}" -eq 23 ] || fault "the stage table has ${table_rows:-no} rows, not 23"

# failed steps, each with a step that reads its output after it: every step
# still runs, and make signoff fails with both named. A0's stages are kept,
# and B0 is built again on a changed input.
echo >>"$project/eco/b0_hold.tcl"
export STUB_EVENTS=$work/fail.events STUB_FAIL="views_a0 b0_trial"
if run_make signoff >"$work/fail.log" 2>&1; then
  fault "make signoff passed with two failing steps"
fi
for step in a0_views b0_trial; do
  grep -q "^signoff: $step failed$" "$work/fail.log" || fault "make signoff does not name $step as failed"
done
[ "$(grep -c '^signoff: .* \(failed\|did not run\)$' "$work/fail.log")" -eq 2 ] || fault "make signoff names other steps as failed"
check_order "$STUB_EVENTS" "" failing
grep -q $'^synth\t.*\tkept\t' "$project/build/logs/steps.tsv" || fault "the kept stages are not in the step table"

# the routing stage as the final stage's source
export STUB_EVENTS=$work/eco.events STUB_FAIL=
for path in "0 route base/do-5_3_fillcell"; do
  set -- $path
  run_make final ECO="$1" >"$work/eco_$1.log" 2>&1 || fault "make final ECO=$1 failed"
  grep -q "^final: built from the $2 stage (ECO=$1)$" "$work/eco_$1.log" || fault "ECO=$1: the log does not name the $2 stage"
  [ "$(cat "$results/5_route.odb")" = "$3" ] || fault "ECO=$1: 5_route.odb is not $3's database"
done

# a failed flow stage ends the release, and the steps after it are named
export STUB_EVENTS=$work/stop.events STUB_FAIL=base/do-5_2_route
echo >>"$project/flow/droute.mk"
run_make signoff >"$work/stop.log" 2>&1 && fault "make signoff passed with a failed routing stage"
grep -q '^signoff: final failed$' "$work/stop.log" || fault "a failed routing stage: final is not named as failed"
[ "$(grep -c '^signoff: .* did not run$' "$work/stop.log")" -eq 11 ] || fault "a failed routing stage: not 11 steps named as not run"
grep -q '^views_a0 ' "$STUB_EVENTS" && fault "a failed routing stage: A0's views were made"

if [ $faults -ne 0 ]; then
  echo "signoff schedule: FAIL, $faults faults" >&2
  exit 1
fi
echo "signoff schedule: PASS"
