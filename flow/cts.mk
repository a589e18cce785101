# clock tree settings (included by config.mk; the Makefile reruns the flow
# from the clock tree when this file changes)

# LVT buffers (the flops' flavour), BUFx12 and up in the tree and BUFx24 at
# its root; with BUFx4 to BUFx12 the tree was about 20 ps slower at SS
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# leaves of at most ten sinks within 15 um; run base's leaves of 10 to 14
# sinks over 20 to 100 um broke the 60 ps clock slew at TT on 167 pins
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 15

# the builder gives the 668 clock gates a tree of their own, by default in
# groups of four within 84 um; groups of ten within 30 um took 20 ps off the
# insertion delay. The flow has no variable for that, so CTS_ARGS repeats
# the settings above as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size 10 -macro_clustering_max_diameter 30 \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {$(CTS_BUF_LIST)}

export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
