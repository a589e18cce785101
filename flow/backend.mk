# clock tree and routing settings, each in a file of its own so that a
# change there reruns the flow from that stage only
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
include $(PROJECT_DIR)/flow/droute.mk
