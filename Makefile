FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
RINGS ?= 48
FLOW_VARIANT ?= base
RTL_DIR ?= $(CURDIR)/rtl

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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	RINGS=$(RINGS) \
	RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS="$(DONT_USE)"

# a stage runs again when the content of its inputs changes: its stamp holds
# a hash of the input files, the settings and the previous stage's stamp;
# the flow's steps run one after another, even under make -j
SETTINGS = $(FLOW_HOME) $(NUM_CORES) $(RINGS) $(FLOW_VARIANT) $(DONT_USE_SYNTH) $(DONT_USE)
SYNTH_INPUTS = $(sort $(wildcard $(RTL_DIR)/*.v)) flow/config.mk constraints/func.sdc constraints/flow.sdc
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/hooks.tcl flow/floorplan.tcl flow/pins.tcl flow/post_floorplan.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl $(wildcard flow/scan_swap.tcl)
PLACE_INPUTS = $(STAMPS)/floorplan flow/post_global_place.tcl flow/post_detail_place.tcl \
	$(wildcard flow/spares.tcl flow/scan_stitch.tcl)
CTS_INPUTS = $(STAMPS)/place flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/macro_clocks.tcl flow/clock_leaves.tcl flow/clock_balance.tcl constraints/func.sdc constraints/flow.sdc
GRT_INPUTS = $(STAMPS)/cts flow/route.mk flow/pre_global_route.tcl flow/rail_jumpers.tcl
ROUTE_INPUTS = $(STAMPS)/grt flow/droute.mk
VT_INPUTS = $(STAMPS)/route flow/vt_swap.tcl flow/extract.tcl
ECO_INPUTS = $(STAMPS)/vtswap flow/eco.tcl flow/extract.tcl
CLOCK_VT_INPUTS = $(STAMPS)/eco flow/clock_vt.tcl flow/extract.tcl
# ECO=0 builds the final stage from the routing stage's database, ECO=vt
# from the threshold swaps' database without the ECO stage; ECO=1 from the
# clock-tree threshold swap after the ECO stage
ECO ?= 1
FINAL_FROM = $(if $(filter 1,$(ECO)),clockvt,$(if $(filter vt,$(ECO)),vtswap,route))
FINAL_INPUTS = $(STAMPS)/$(FINAL_FROM) flow/pre_final_report.tcl

define stage
	@mkdir -p $(STAMPS) $(BUILD)/logs
	@hash=$$( { cat $(2); echo "$(SETTINGS)"; } | sha256sum | cut -c1-64 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(3) ]; then \
		echo "$(1): inputs unchanged, $(3) kept"; \
	else \
		rm -f $(STAMPS)/$(1); \
		start=$$(date +%s); \
		for step in $(4); do $(ORFS) $(5) $$step || exit 1; done; \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/logs/stage_times_$(FLOW_VARIANT).txt; \
		echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place cts grt route eco vtswap clockvt final final_report clean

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

# the ECO stage (flow/eco.tcl) reads the threshold swaps' database and
# passes it on unchanged when it meets setup and hold; else it resizes at
# the flow's extraction, routes every net again and writes 5_5_eco.odb
eco: vtswap
	$(call stage,eco,$(ECO_INPUTS),$(RESULTS)/5_5_eco.odb,run,RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco)

# the clock tree's buffers and gates to their SLVT twins on the repaired,
# routed database (flow/clock_vt.tcl), with no wire moved
clockvt: eco
	$(call stage,clockvt,$(CLOCK_VT_INPUTS),$(RESULTS)/5_6_clock_vt.odb,run,RUN_SCRIPT=$(CURDIR)/flow/clock_vt.tcl RUN_LOG_NAME_STEM=5_6_clock_vt)

# the final stage is built from the last database before it (the clock-tree
# threshold swap's with ECO=1), which takes the place of the routing stage's
# copy (5_route.odb) that the flow's final steps read
final: $(FINAL_FROM)
ifeq ($(ECO),1)
	cp $(RESULTS)/5_6_clock_vt.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_6_clock_vt.sdc $(RESULTS)/5_route.sdc
else ifeq ($(ECO),vt)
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

.PHONY: model function early floorplan_check ci ci_early ci_floorplan_check signoff own_checks layout_checks_fails b0_trial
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

# the release: both revisions built with their hand-off views, both
# sign-offs (whose rebuilt check compares the committed views with those just
# built), the own checks of each, the B0 trial, XOR and spare-cell map; every
# step runs, and any failing fails the target
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(SIGNOFF) --out build/signoff/dma_translator || status=1; \
	THREADS=$(NUM_CORES) scripts/own_checks.sh $(RESULTS) || status=1; \
	$(MAKE) --no-print-directory b0 || status=1; \
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=b0 || status=1; \
	$(MAKE) --no-print-directory b0_synth || status=1; \
	signoff run signoff/dma_translator_b0.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/dma_translator_b0 || status=1; \
	OWN_CHECKS_DIR=$(CURDIR)/build/own_checks_b0 SCAN_CHAINS=$(RESULTS)/scan_chains.tsv THREADS=$(NUM_CORES) scripts/own_checks.sh $(B0_RESULTS) || status=1; \
	for target in b0_trial b0_trial_simulation b0_xor spare_map; do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# the project's own checks alone, and the proof that each layout check fails
own_checks:
	THREADS=$(NUM_CORES) scripts/own_checks.sh $(RESULTS)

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
	$(MAKE) --no-print-directory synth RTL_DIR=$(CURDIR)/$(B0_RTL) FLOW_VARIANT=b0

.PHONY: b0 b0_trial_simulation
b0: final
	$(call stage,b0,$(B0_INPUTS),$(B0_RESULTS)/5_route.odb,run,FLOW_VARIANT=b0 A0_RESULTS=$(RESULTS) RUN_SCRIPT=$(CURDIR)/eco/b0.tcl RUN_LOG_NAME_STEM=5_b0)
	$(call stage,b0_final,$(STAMPS)/b0,$(B0_RESULTS)/6_final.gds,do-finish do-gds,FLOW_VARIANT=b0)

# the trial B0 netlist from spares, timed on the final A0 database with the
# sign-off's parasitics of each corner when they are newer than that
# database, else with the final stage's extraction
B0_TRIAL_DIR = $(BUILD)/b0_trial
B0_SPEF = $(CURDIR)/build/signoff/dma_translator/parasitics
b0_trial: final
	ODB=$(RESULTS)/6_final.odb RESULTS=$(RESULTS) OUT=$(B0_TRIAL_DIR) NUM_CORES=$(NUM_CORES) \
	SPEF_SLOW=$$( [ $(B0_SPEF)/SS.spef -nt $(RESULTS)/6_final.odb ] && echo $(B0_SPEF)/SS.spef || echo $(RESULTS)/6_final.spef ) \
	SPEF_FAST=$$( [ $(B0_SPEF)/FF.spef -nt $(RESULTS)/6_final.odb ] && echo $(B0_SPEF)/FF.spef || echo $(RESULTS)/6_final.spef ) \
	eco/b0_trial.sh

# the trial netlist against the B0 RTL: priority pick and sticky bit
b0_trial_simulation: b0_rtl
	eco/b0_trial_simulation.sh $(B0_RTL) $(B0_TRIAL_DIR)/b0_trial.v $(B0_TRIAL_DIR)/simulation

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
	FLOW_HOME=$(FLOW_HOME) THREADS=$(NUM_CORES) scripts/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_DIR) $(HANDOFF_SIGNOFF)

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
	$(PYTHON_EXE) scripts/gds_xor.py --kit $(FLOW_HOME)/platforms/asap7/KLayout --threads 4 \
		--report $(BUILD)/reports/asap7/dma_translator/b0/gds_xor.txt $(A0_RESULTS)/6_final.gds $(B0_RESULTS)/6_final.gds

spare_map:
	A0_ODB=$(SPARE_MAP_A0) B0_ODB=$(SPARE_MAP_B0) RESULTS=$(A0_RESULTS) MAP=$(SPARE_MAP_DIR)/spare_map.tsv \
		openroad -no_init -threads 2 -exit scripts/spare_map.tcl
	$(PYTHON_EXE) scripts/spare_map_image.py $(SPARE_MAP_DIR)/spare_map.tsv $(SPARE_MAP_DIR)/spare_map_outline.tsv \
		$(SPARE_MAP_DIR)/spare_map.png
