source $::env(PROJECT_DIR)/constraints/func.sdc

# the flow leaves scan_en free, so that the resizer buffers it (held by case
# analysis, its net to every scan enable kept a 170 ns slew); it settles long
# before a capture clock, so it takes no budget outside the block
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# flow-only electrical targets: in run rebuild a BUFx10 drove 98 loads and
# the scan-enable tree fed up to 0.3265 ns to register SE pins at SS, against
# the cells' 0.32 ns; a fanout bound and a lower slew bound make the
# resizer split such nets ahead of routing (sign-off keeps the cells' limits)
set_max_fanout 32 [current_design]
set_max_transition 300 [current_design]
