source $::env(PROJECT_DIR)/constraints/func.sdc

# the flow leaves scan_en free, so that the resizer buffers it and repairs
# the paths to the scan enables at the core clock
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 625 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
