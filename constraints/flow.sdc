source $::env(PROJECT_DIR)/constraints/func.sdc

# the flow leaves scan_en free, so that the resizer buffers it (held by case
# analysis, its net to every scan enable kept a 170 ns slew); it settles long
# before a capture clock, so it takes no budget outside the block
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
