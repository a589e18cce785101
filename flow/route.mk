# routing and final report settings (included by config.mk; the Makefile
# reruns the flow from routing when this file changes)

# signals and clocks on M2 to M7 (config.mk), supplies on M8 and M9; the
# trunk's M6 and M7 range was dropped while global routing overflowed, which
# the double-spacing rule below turned out to cause, and is not tried again
# yet
export MIN_CLK_ROUTING_LAYER = M2

# the final report: M8 and M9 get the extraction rules' resistance, without
# which the drop analysis stops (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pre_final_report.tcl

# clock nets at default width and spacing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
