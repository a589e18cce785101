# clock tree settings (included by config.mk; the Makefile reruns the flow
# from the clock tree when this file changes)

# LVT buffers (the flops' flavour); the hooks hang the macros' clock pins on
# the register tree and read the port budgets again against the built tree
# before repair at both corners
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# leaves of at most ten sinks within 15 um; run base's leaves of 10 to 14
# sinks over 20 to 100 um broke the 60 ps clock slew at TT on 167 pins
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 15
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
