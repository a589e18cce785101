# clock tree, routing and final report settings (included by config.mk; the
# Makefile reruns the flow from the clock tree when this file changes)

# clock tree: LVT buffers (the flops' flavour); the hooks hang the macros'
# clock pins on the register tree and read the port budgets again against
# the built tree before repair at both corners
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# routing on M2 to M7 (config.mk), supplies on M8 and M9; the clock trunk,
# every clock net that reaches no register, on M6 and M7
export MIN_CLK_ROUTING_LAYER = M6

# the final report: M8 and M9 get the extraction rules' resistance, without
# which the drop analysis stops (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pre_final_report.tcl
export SKIP_REPORT_METRICS = 1
