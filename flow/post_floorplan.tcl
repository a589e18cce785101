# scan flops replace the plain flops before any placement
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
