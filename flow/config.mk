PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

export PLATFORM = asap7
export DESIGN_NAME = dma_translator
export DESIGN_NICKNAME = dma_translator

# synthesis
RTL_DIR ?= $(PROJECT_DIR)/rtl
RINGS ?= 48
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export VERILOG_TOP_PARAMS = RINGS $(RINGS)
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# the macros have a typical view only, which serves both corners
MACROS = fakeram7_256x32 fakeram7_256x34 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# repair corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# a 15 ps margin doubled the hold buffers after the tree (6,777 against
# 3,476), and detailed routing then stood at a fifth of its first round for
# over half an hour at 35 GB
export HOLD_SLACK_MARGIN = 10
# run mask lost about 120 ps in the pick loop between the globally routed
# estimate (+24.6 ps) and the sign-off's extraction (-96.0 ps), on a net of
# fanout 51 whose slew read 361 ps against the 320 ps limit: repair aims 20%
# short of the slew limit and 10% short of the capacitance limit. Setup is
# repaired to zero slack until routing, and with a margin in the ECO stage:
# with a 25 ps margin the repair after the tree on the 196 x 281 um outline
# found 1,146 endpoints short of it and went through 540 passes in 15
# minutes (also when held to the worst tenth) while the worst stayed at
# -28.3 ps
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# floorplan
# the die is one row taller than the 287.43 um that 52% utilization gave
# at RTL freeze, so that the north row of VSS bumps (y = 287.5 um on the
# 50 um bump grid) lies over the block: without it the northeast cache
# macros sat 36 um from the nearest VSS bump and read 3.20% of static drop
# in run hooks. The width is the narrowest that keeps the VSS bump column
# at x = 187.5 um on the die and the VDD column at x = 112.5 um west of the
# notch. The 184.72 um that gives 52% with the rebuilt clock tree lost
# both, and the north cache macros read 4.04% of drop on VDD in the
# floorplan trial (runs/outline_tree.rst); 187.60 um read 2.75%, with the
# L core at about 51.2%
DIE_WIDTH ?= 187.60
DIE_HEIGHT ?= 287.70
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(DIE_WIDTH) - 1.08" | bc) $(shell echo "$(DIE_HEIGHT) - 1.08" | bc)
export NOTCH_WIDTH_FRACTION = 0.40
export NOTCH_HEIGHT_FRACTION = 0.35
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/hooks.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/post_pdn.tcl

# macro keep-outs and cache channel width, read by the scripts and the
# floorplan check
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_CHANNEL_WIDTH = 10.044
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY ?= 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/post_detail_place.tcl

# clock tree, routing and the final report: a file of their own, so that a
# change there reruns the flow from the clock tree only
include $(PROJECT_DIR)/flow/backend.mk
