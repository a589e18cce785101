# routing and final report settings (included by config.mk; the Makefile
# reruns the flow from routing when this file changes)

# clocks on M4 to M7, whose wires have a fraction of M2's and M3's
# resistance, as the tree builder assumes (set_wire_rc -clock -layer M5);
# run base routed them from M2 and its leaves broke the clock slew limit
export MIN_CLK_ROUTING_LAYER = M4

# the final report: M8 and M9 get the extraction rules' resistance, without
# which the drop analysis stops (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pre_final_report.tcl

# clock nets at default width and spacing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl
