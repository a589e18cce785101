# clock tree settings (included by config.mk; the Makefile reruns the flow
# from the clock tree when this file changes)

# the tree is built in SLVT, its final threshold, from buffers sized by load
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
# repeaters every 60 um on the trunk: 17 ps off the median sink at placement
# (30 um added a level)
export CTS_BUF_DISTANCE = 60

# the builder gives every clock net that it builds a root buffer of its own:
# with the gated nets built too, 1,497 gated nets each got a BUFx24 root and
# most a second level for as few as five registers. Only the port nets are
# built, so each clock gate drives its registers directly (pre_cts.tcl
# splits wide gates, clock_gates.tcl sizes them). The flow has no variable
# for the clock gates' clustering, so CTS_ARGS repeats the settings above.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -macro_clustering_size 20 -macro_clustering_max_diameter 40 \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list {$(CTS_BUF_LIST)} -clk_nets {clk cfg_clk}

export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
