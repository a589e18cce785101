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
ECO_INPUTS = $(STAMPS)/route flow/eco.tcl
VT_INPUTS = $(STAMPS)/eco flow/vt_swap.tcl
# ECO=0 builds the final stage from the routing stage's database, without
# the ECO stage (an hour and a half at 8 threads)
ECO ?= 1
FINAL_FROM = $(if $(filter 1,$(ECO)),vtswap,route)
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

.PHONY: synth floorplan place cts grt route eco vtswap final final_report clean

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

# last repair on the routed database (flow/eco.tcl): it reads
# 5_3_fillcell.odb, repairs at the flow's extraction, routes every net again
# from the guides and writes 5_4_eco.odb
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(RESULTS)/5_4_eco.odb,run,RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

# threshold swaps on the ECO's routed database (flow/vt_swap.tcl): the
# last few picoseconds that routing every net again took, with no wire moved
vtswap: eco
	$(call stage,vtswap,$(VT_INPUTS),$(RESULTS)/5_5_vt.odb,run,RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_vt)

# the final stage is built from the threshold swaps' database, which takes
# the place of the routing stage's copy (5_route.odb) that the flow's final
# steps read
final: $(FINAL_FROM)
ifeq ($(ECO),1)
	cp $(RESULTS)/5_5_vt.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_5_vt.sdc $(RESULTS)/5_route.sdc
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
SIGNOFF = signoff run signoff/dma_translator.toml -j $(NUM_CORES)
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

ci: function ci_floorplan_check ci_early

# the full sign-off and the project's own checks; both run, and either
# failing fails the target
signoff: final
	@status=0; \
	$(SIGNOFF) --out build/signoff/dma_translator || status=1; \
	THREADS=$(NUM_CORES) scripts/own_checks.sh $(RESULTS) || status=1; \
	exit $$status

# the project's own checks alone, and the proof that each layout check fails
own_checks:
	THREADS=$(NUM_CORES) scripts/own_checks.sh $(RESULTS)

layout_checks_fails:
	tests/layout_checks_fails.sh $(RESULTS)/6_final.odb $(RESULTS)

# the trial B0 netlist from spares, timed on the final A0 database
b0_trial: final
	ODB=$(RESULTS)/6_final.odb RESULTS=$(RESULTS) NUM_CORES=$(NUM_CORES) eco/b0_trial.sh
