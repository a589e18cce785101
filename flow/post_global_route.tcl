# hold and clock arrivals at the global route's parasitics, against which
# the routed extraction is compared (design review C3)
source $::env(PROJECT_DIR)/flow/hold_endpoints.tcl
hold_endpoints_write $::env(REPORTS_DIR)/5_1_grt_hold.tsv
