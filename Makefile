FLOW_HOME ?= /opt/orfs/flow
RINGS ?= 48
FLOW_VARIANT ?= base
RTL_DIR ?= $(CURDIR)/rtl

# threads of each step. Under make signoff the flow's stages run alone or
# beside B0's synthesis, and the steps of each pair after the final stage
# add up to at most the machine's 15 cores.
NUM_CORES ?= 8
B0_SYNTH_THREADS ?= 4
B0_THREADS ?= 8
VIEWS_THREADS ?= 4
OWN_CHECKS_THREADS ?= 3
SIGNOFF_THREADS ?= 8
TRIAL_THREADS ?= 3
SIMULATION_THREADS ?= 3
XOR_THREADS ?= 2
SPARE_MAP_THREADS ?= 2

BUILD = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results/asap7/dma_translator/$(FLOW_VARIANT)
REPORTS = $(BUILD)/reports/asap7/dma_translator/$(FLOW_VARIANT)
STAMPS = $(BUILD)/stamps/$(FLOW_VARIANT)

# the platform sets its own list, so this one must come from the command line;
# DFFHQx4 has no scan twin. Synthesis maps no scan flop; from the floorplan
# on, the SDFH flops that the scan swap places may be resized (in run
# outline an SDFHx1, held by the list, drove the pick loop's worst path
# with a 262 ps slew)
DONT_USE_SYNTH = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# ORFS runs as a make of one job that does not keep going. Its own targets
# (do-floorplan, do-finish) hand their steps to a sub-make, which would run
# them side by side under the job server of make -j or make signoff.
ORFS = $(MAKE) -j 1 -S --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	RINGS=$(RINGS) \
	RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS="$(DONT_USE)"

# step table
STEP_TABLE = $(CURDIR)/build/logs/steps.tsv
STEP_LOGS = $(CURDIR)/build/logs/steps
STEP_HEADER = step\tstart\tend\tseconds\tpeak_gib\tstatus\tthreads
step_name = $(if $(filter base,$(FLOW_VARIANT)),$(1),$(FLOW_VARIANT)_$(1))

define step_table_ready
mkdir -p $(STEP_LOGS); \
[ -f $(STEP_TABLE) ] || printf '$(STEP_HEADER)\n' > $(STEP_TABLE)
endef

# NAME THREADS COMMAND: the command runs with its output in its own log. The
# table gets a line when it starts and one when it ends, with its peak
# memory as GNU time gives it: the largest process of the step, not the sum
# of those that ran side by side.
define timed
$(step_table_ready); \
start=$$(date -Iseconds); \
printf '%s\t%s\t-\t-\t-\t-\t%s\n' $(1) $$start $(2) >> $(STEP_TABLE); \
echo "$(1): started with $(2) threads, log in $(STEP_LOGS)/$(1).log"; \
/usr/bin/time -f '%e %M' -o $(STEP_LOGS)/$(1).time $(3) > $(STEP_LOGS)/$(1).log 2>&1; \
status=$$?; \
set -- $$(tail -n 1 $(STEP_LOGS)/$(1).time 2>/dev/null | awk 'NF == 2 { printf "%d %.2f", $$1 + 0.5, $$2 / 1048576 }'); \
printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $(1) $$start $$(date -Iseconds) "$${1:-none}" "$${2:-none}" $$status $(2) >> $(STEP_TABLE); \
if [ $$status -eq 0 ]; then \
	echo "$(1): ended after $${1:-?} s, peak memory $${2:-?} GiB"; \
else \
	echo "$(1): failed with exit status $$status, end of its log:"; \
	tail -n 20 $(STEP_LOGS)/$(1).log; \
fi; \
[ $$status -eq 0 ]
endef

# a stage runs again when the content of its inputs changes: its stamp holds
# a hash of the input files, the settings and the previous stage's stamp.
# The sixth argument gives a stage's threads where they are not NUM_CORES.
SETTINGS = $(FLOW_HOME) $(NUM_CORES) $(RINGS) $(FLOW_VARIANT) $(DONT_USE_SYNTH) $(DONT_USE)
SYNTH_INPUTS = $(sort $(wildcard $(RTL_DIR)/*.v)) flow/config.mk constraints/func.sdc constraints/flow.sdc
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/hooks.tcl flow/floorplan.tcl flow/pins.tcl flow/post_floorplan.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl $(wildcard flow/scan_swap.tcl)
PLACE_INPUTS = $(STAMPS)/floorplan flow/post_global_place.tcl flow/post_detail_place.tcl \
	$(wildcard flow/spares.tcl flow/scan_stitch.tcl)
CTS_INPUTS = $(STAMPS)/place flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_orphans.tcl flow/macro_clocks.tcl flow/clock_spares.tcl flow/clock_gates.tcl flow/clock_leaves.tcl flow/clock_balance.tcl constraints/func.sdc constraints/flow.sdc
GRT_INPUTS = $(STAMPS)/cts flow/route.mk flow/pre_global_route.tcl flow/rail_jumpers.tcl flow/post_global_route.tcl \
	flow/hold_endpoints.tcl
ROUTE_INPUTS = $(STAMPS)/grt flow/droute.mk
VT_INPUTS = $(STAMPS)/route flow/vt_swap.tcl flow/extract.tcl flow/hold_endpoints.tcl
# the final stage is built from the threshold swaps (ECO=vt) or from the
# routing stage (ECO=0)
ECO ?= vt
FINAL_FROM = $(or $(if $(filter vt,$(ECO)),vtswap),$(if $(filter 0,$(ECO)),route),$(error ECO must be vt or 0, not $(ECO)))
FINAL_INPUTS = $(STAMPS)/$(FINAL_FROM) flow/pre_final_report.tcl

define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(2); echo "$(SETTINGS)$(if $(6), $(6))"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(3) ]; then \
		echo "$(1): inputs unchanged, $(3) kept"; \
		$(step_table_ready); \
		now=$$(date -Iseconds); \
		printf '%s\t%s\t%s\t0\t-\tkept\t%s\n' $(call step_name,$(1)) $$now $$now $(or $(6),$(NUM_CORES)) >> $(STEP_TABLE); \
	else \
		rm -f $(STAMPS)/$(1); \
		$(call timed,$(call step_name,$(1)),$(or $(6),$(NUM_CORES)),sh -c 'for step in $(4); do $(ORFS) $(5) $(if $(6),NUM_CORES=$(6)) $$step || exit 1; done') || exit 1; \
		echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts grt route vtswap final final_report clean

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth,DONT_USE_CELLS="$(DONT_USE_SYNTH)")
	@cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,do-floorplan)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,do-place)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,do-cts)

grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(RESULTS)/5_1_grt.odb,do-5_1_grt)

route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# threshold swaps on the routed database (flow/vt_swap.tcl): setup and hold
# mended with no wire moved, since every swap keeps the cell's footprint
vtswap: route
	$(call stage,vtswap,$(VT_INPUTS),$(RESULTS)/5_4_vt.odb,run,RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_4_vt)

# the database that the final stage is built from takes the place of the
# routing stage's copy (5_route.odb), which the flow's final steps read
final: $(FINAL_FROM)
	@echo "final: built from the $(FINAL_FROM) stage (ECO=$(ECO))"
ifeq ($(ECO),vt)
	cp $(RESULTS)/5_4_vt.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_vt.sdc $(RESULTS)/5_route.sdc
else
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
endif
	$(call stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,do-finish do-gds)

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/stamps

# placed timing, area and picture
.PHONY: place_report grt_report
grt_report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=5_report REPORT_STAGE=5_1_grt
	klayout -b -rd cells_file=$(REPORTS)/grt_cells.tsv -rd image_file=$(REPORTS)/grt_layout.png -r flow/layout_image.py

final_report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=6_report_own REPORT_STAGE=6_final
	klayout -b -rd cells_file=$(REPORTS)/final_cells.tsv -rd image_file=$(REPORTS)/final_layout.png -r flow/layout_image.py


place_report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
	klayout -b -rd cells_file=$(REPORTS)/place_cells.tsv -rd image_file=$(REPORTS)/place_layout.png -r flow/layout_image.py

# global placement alone, for continuous integration
.PHONY: global_place
global_place: floorplan
	$(call stage,global_place,$(PLACE_INPUTS),$(RESULTS)/3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# checks
# SIGNOFF_FLAGS=--record writes both sign-offs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run signoff/dma_translator.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)
PLACED_ODB = $(RESULTS)/3_place.odb
GLOBAL_ODB = $(RESULTS)/3_3_place_gp.odb

.PHONY: model function early floorplan_check ci ci_early ci_floorplan_check own_checks b0_own_checks layout_checks_fails b0_trial
model:
	$(MAKE) -C model

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

floorplan_check: place
	ODB=$(PLACED_ODB) UTILIZATION_BAND="45 65" CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

ci_early: global_place
	$(SIGNOFF) --early $(GLOBAL_ODB) --out build/signoff/ci_early

ci_floorplan_check: global_place
	ODB=$(GLOBAL_ODB) UTILIZATION_BAND="45 65" CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

ci: function function_b0 release_rule ci_floorplan_check ci_early

# the release: both revisions built, with their hand-off views, both
# sign-offs (whose rebuilt check compares the committed views with those just
# built), the own checks of each, the B0 trial, XOR and spare-cell map.
# Each step is made by a sub-make that leaves its exit status in
# $(STEP_LOGS), so a failed step after the final stage stops none of the
# others, and make signoff fails at the end with the list. The stage table
# goes to build/logs/steps.rst.
RELEASE_STEPS = grt b0_synth final b0 a0_views a0_own_checks a0_signoff b0_views b0_own_checks \
	b0_signoff b0_trial b0_trial_simulation b0_xor spare_map
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

# NAME, MAKE ARGUMENTS, and "stop" for a step whose failure ends the release.
# The sub-make runs under make -n too, so that it lists the step's commands.
define release_step
	@+$(MAKE) --no-print-directory $(2); status=$$?; \
	$(if $(DRY_RUN),,mkdir -p $(STEP_LOGS); echo $$status > $(STEP_LOGS)/$(1).status;) \
	exit $(if $(3),$$status,0)
endef

.PHONY: signoff signoff_steps $(addprefix step_,$(RELEASE_STEPS))
signoff:
	@mkdir -p $(STEP_LOGS)
	@rm -f $(STEP_LOGS)/*.status
	@printf '$(STEP_HEADER)\n' > $(STEP_TABLE)
	@$(MAKE) --no-print-directory -j 4 signoff_steps || true
	@failed=0; \
	for step in $(RELEASE_STEPS); do \
		status=$$(cat $(STEP_LOGS)/$$step.status 2>/dev/null); \
		if [ -z "$$status" ]; then \
			echo "signoff: $$step did not run"; failed=$$((failed + 1)); \
		elif [ "$$status" != 0 ]; then \
			echo "signoff: $$step failed"; failed=$$((failed + 1)); \
		fi; \
	done; \
	if scripts/stage_table.py $(STEP_TABLE) > $(STEP_TABLE:.tsv=.rst); then \
		echo "signoff: stage table in $(STEP_TABLE:.tsv=.rst)"; \
	else \
		failed=$$((failed + 1)); \
	fi; \
	[ $$failed -eq 0 ] || { echo "signoff: $$failed steps failed or did not run, logs in $(STEP_LOGS)" >&2; exit 1; }; \
	echo "signoff: every step passed"

# B0's synthesis runs beside A0's stages up to global routing and ends before
# detailed routing, which peaks near 40 GB. After the final stage the steps
# go in three pairs by their peak memory, and a pair starts only when the
# one before it has ended, since B0's rule check was once killed for memory
# beside A0's sign-off. Four steps at most run at once.
signoff_steps: $(addprefix step_,$(RELEASE_STEPS))

step_grt:
	$(call release_step,grt,grt,stop)

step_b0_synth:
	$(call release_step,b0_synth,b0_synth)

step_final: step_grt step_b0_synth
	$(call release_step,final,-o grt final,stop)

# make b0, A0's views and A0's own checks
step_b0 step_a0_views step_a0_own_checks: step_final

step_b0:
	$(call release_step,b0,-o final b0)

step_a0_views:
	$(call release_step,a0_views,handoff)

step_a0_own_checks:
	$(call release_step,a0_own_checks,own_checks)

# A0's sign-off, B0's views and B0's own checks
step_a0_signoff step_b0_views step_b0_own_checks: step_b0 step_a0_views step_a0_own_checks

step_a0_signoff:
	$(call release_step,a0_signoff,a0_signoff)

step_b0_views:
	$(call release_step,b0_views,handoff FLOW_VARIANT=b0)

step_b0_own_checks:
	$(call release_step,b0_own_checks,b0_own_checks)

# B0's sign-off, the trial and its simulation, the XOR and the spare-cell map
step_b0_signoff step_b0_trial step_b0_xor step_spare_map: step_a0_signoff step_b0_views step_b0_own_checks

step_b0_signoff:
	$(call release_step,b0_signoff,b0_signoff)

step_b0_trial:
	$(call release_step,b0_trial,-o final b0_trial)

step_b0_trial_simulation: step_b0_trial
	$(call release_step,b0_trial_simulation,b0_trial_simulation)

step_b0_xor:
	$(call release_step,b0_xor,b0_xor)

step_spare_map:
	$(call release_step,spare_map,spare_map)

# both sign-offs
.PHONY: a0_signoff b0_signoff
a0_signoff:
	@$(call timed,a0_signoff,$(SIGNOFF_THREADS),signoff run signoff/dma_translator.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out build/signoff/dma_translator)

b0_signoff:
	@$(call timed,b0_signoff,$(SIGNOFF_THREADS),signoff run signoff/dma_translator_b0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out build/signoff/dma_translator_b0)

# the project's own checks alone, and the proof that each layout check fails
own_checks:
	@$(call timed,$(REVISION)_own_checks,$(OWN_CHECKS_THREADS),env THREADS=$(OWN_CHECKS_THREADS) scripts/own_checks.sh $(RESULTS))

# B0 keeps A0's scan chains, whose order lies in A0's results
b0_own_checks:
	@$(call timed,b0_own_checks,$(OWN_CHECKS_THREADS),env OWN_CHECKS_DIR=$(CURDIR)/build/own_checks_b0 \
		SCAN_CHAINS=$(A0_RESULTS)/scan_chains.tsv THREADS=$(OWN_CHECKS_THREADS) scripts/own_checks.sh $(B0_RESULTS))

layout_checks_fails:
	tests/layout_checks_fails.sh $(RESULTS)/6_final.odb $(RESULTS)

# the threshold swaps' hold pass on a hold miss planted in a copy of the
# final database, and the same check failing with the pass off
.PHONY: vt_swap_hold_test
vt_swap_hold_test:
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) tests/vt_swap_hold.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc

# revision B0's RTL: a copy of rtl/ with eco/b0.patch applied, made again
# when the content of either changes; rtl/ itself stays A0's
B0_RTL = build/b0/rtl

.PHONY: b0_rtl function_b0
b0_rtl:
	@hash=$$( for file in rtl/*.v eco/b0.patch; do echo "$$file"; cat "$$file"; done | sha256sum | cut -c1-64 ); \
	if [ -f $(B0_RTL).stamp ] && [ "$$(cat $(B0_RTL).stamp)" = "$$hash" ] && [ -d $(B0_RTL) ]; then \
		echo "b0_rtl: rtl/ and eco/b0.patch unchanged, $(B0_RTL) kept"; \
	else \
		rm -rf $(B0_RTL) $(B0_RTL).stamp && mkdir -p $(dir $(B0_RTL)) && cp -r rtl $(B0_RTL) && \
		patch -d $(dir $(B0_RTL)) -p1 -s --no-backup-if-mismatch < eco/b0.patch && \
		echo $$hash > $(B0_RTL).stamp && echo "b0_rtl: $(B0_RTL) made from rtl/ and eco/b0.patch"; \
	fi

# the release rule (H1) asserted inside the scheduler, on both revisions
.PHONY: release_rule
release_rule: b0_rtl
	tests/release_rule.sh rtl priority backpressure random
	BENCH_DEFINES=-DREVISION_B0 RELEASE_RULE_WORK=$(CURDIR)/build/release_rule_b0 tests/release_rule.sh $(B0_RTL) priority sticky backpressure random

# B0's function checks; mutants and coverage run on A0 alone
function_b0: b0_rtl
	signoff run signoff/dma_translator_b0.toml -j $(NUM_CORES) --only design,bench --out build/signoff/function_b0

# revision B0, a metal-only ECO (eco/b0.tcl) on a copy of A0's final
# database in variant b0's results, then the flow's final stage and GDS of
# variant b0, which read the ECO's database as 5_route.odb
B0_RESULTS ?= $(BUILD)/results/asap7/dma_translator/b0
B0_INPUTS = $(STAMPS)/final eco/b0.tcl eco/b0_change.tcl eco/b0_hold.tcl

# the synthesized B0 RTL, which B0's sign-off proves the layout against
.PHONY: b0_synth
b0_synth: b0_rtl
	$(MAKE) --no-print-directory synth RTL_DIR=$(CURDIR)/$(B0_RTL) FLOW_VARIANT=b0 NUM_CORES=$(B0_SYNTH_THREADS)

.PHONY: b0 b0_trial_simulation
b0: final
	$(call stage,b0,$(B0_INPUTS),$(B0_RESULTS)/5_route.odb,run,FLOW_VARIANT=b0 A0_RESULTS=$(RESULTS) RUN_SCRIPT=$(CURDIR)/eco/b0.tcl RUN_LOG_NAME_STEM=5_b0,$(B0_THREADS))
	$(call stage,b0_final,$(STAMPS)/b0,$(B0_RESULTS)/6_final.gds,do-finish do-gds,FLOW_VARIANT=b0,$(B0_THREADS))

# the trial B0 netlist from spares, timed on the final A0 database with the
# sign-off's parasitics of each corner when they are newer than that
# database, else with the final stage's extraction
B0_TRIAL_DIR = $(BUILD)/b0_trial
B0_SPEF = $(CURDIR)/build/signoff/dma_translator/parasitics
b0_trial: final
	@$(call timed,b0_trial,$(TRIAL_THREADS),env ODB=$(RESULTS)/6_final.odb RESULTS=$(RESULTS) OUT=$(B0_TRIAL_DIR) NUM_CORES=$(TRIAL_THREADS) \
		SPEF_SLOW=$$( [ $(B0_SPEF)/SS.spef -nt $(RESULTS)/6_final.odb ] && echo $(B0_SPEF)/SS.spef || echo $(RESULTS)/6_final.spef ) \
		SPEF_FAST=$$( [ $(B0_SPEF)/FF.spef -nt $(RESULTS)/6_final.odb ] && echo $(B0_SPEF)/FF.spef || echo $(RESULTS)/6_final.spef ) \
		eco/b0_trial.sh)

# the trial netlist against the B0 RTL: priority pick and sticky bit
b0_trial_simulation: b0_rtl
	@$(call timed,b0_trial_simulation,$(SIMULATION_THREADS),env THREADS=$(SIMULATION_THREADS) \
		eco/b0_trial_simulation.sh $(B0_RTL) $(B0_TRIAL_DIR)/b0_trial.v $(B0_TRIAL_DIR)/simulation)

# the B0 scripts' own checks, each seen to stop on a bad input
.PHONY: b0_checks_fails
b0_checks_fails: b0_rtl
	tests/b0_change_fails.sh $(RESULTS)/3_place.odb $(RESULTS)/spare_cells.tsv
	tests/b0_hold_fails.sh $(RESULTS)/6_final.odb
	tests/b0_trial_simulation_fails.sh $(B0_RTL) $(RESULTS)/6_final.v
	tests/b0_trial_fails.sh $(RESULTS) $(B0_SPEF)

# hand-off views of one revision: A0 from the base variant, B0 from
# FLOW_VARIANT=b0. The views are made before the sign-off, which compares the
# committed ones with them, so the parasitics are extracted here; a sign-off
# folder given as HANDOFF_SIGNOFF lends its parasitics when its report names
# the same database
REVISION = $(if $(filter base,$(FLOW_VARIANT)),a0,$(FLOW_VARIANT))
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_SIGNOFF ?=
HANDOFF_DIR ?= build/handoff/$(REVISION)

.PHONY: handoff
handoff:
	@$(call timed,$(REVISION)_views,$(VIEWS_THREADS),env FLOW_HOME=$(FLOW_HOME) THREADS=$(VIEWS_THREADS) \
		scripts/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_DIR) $(HANDOFF_SIGNOFF))

# revision B0 against A0: the GDS XOR and the spare-cell map read the final
# databases as they are and build nothing; a missing A0 fails both
A0_RESULTS ?= $(BUILD)/results/asap7/dma_translator/base
B0_RESULTS ?= $(BUILD)/results/asap7/dma_translator/b0
PYTHON_EXE ?= python3
SPARE_MAP_A0 ?= $(A0_RESULTS)/6_final.odb
SPARE_MAP_B0 ?= $(B0_RESULTS)/6_final.odb
SPARE_MAP_DIR ?= $(CURDIR)/build/spare_map

.PHONY: b0_xor spare_map
b0_xor:
	@mkdir -p $(BUILD)/reports/asap7/dma_translator/b0
	@$(call timed,b0_xor,$(XOR_THREADS),$(PYTHON_EXE) scripts/gds_xor.py --kit $(FLOW_HOME)/platforms/asap7/KLayout \
		--threads $(XOR_THREADS) --report $(BUILD)/reports/asap7/dma_translator/b0/gds_xor.txt \
		$(A0_RESULTS)/6_final.gds $(B0_RESULTS)/6_final.gds)

spare_map:
	@$(call timed,spare_map,$(SPARE_MAP_THREADS),sh -c 'A0_ODB=$(SPARE_MAP_A0) B0_ODB=$(SPARE_MAP_B0) RESULTS=$(A0_RESULTS) \
		MAP=$(SPARE_MAP_DIR)/spare_map.tsv openroad -no_init -threads $(SPARE_MAP_THREADS) -exit scripts/spare_map.tcl && \
		$(PYTHON_EXE) scripts/spare_map_image.py $(SPARE_MAP_DIR)/spare_map.tsv $(SPARE_MAP_DIR)/spare_map_outline.tsv \
		$(SPARE_MAP_DIR)/spare_map.png')

# the schedule of make signoff with every tool replaced by a stub
.PHONY: signoff_schedule
signoff_schedule:
	tests/signoff_schedule.sh
