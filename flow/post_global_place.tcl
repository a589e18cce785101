# spare clusters join the placement, then the chains are stitched by location
# with the spare flops on them
source $::env(PROJECT_DIR)/flow/spares.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# supplies of the port buffers that the stitch adds
global_connect
