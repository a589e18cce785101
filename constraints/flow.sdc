source $::env(PROJECT_DIR)/constraints/func.sdc

# the flow leaves scan_en free, so that the resizer buffers it (held by case
# analysis, its net to every scan enable kept a 170 ns slew). It gets no
# input delay, so no path starts at it: the sign-off holds it constant in
# both modes (func.sdc, shift.sdc) and times no path from it either. Timed
# from the port with a zero delay, its paths to the clock gates' copies
# (flow/pre_cts.tcl) read -333.7 ps after the tree and held the repair at
# -108.2 ps on one SE pin for over 400 passes; repair_design still buffers
# the untimed net (from the placed database of run rebuild: 448 slew
# violations before, none after)
unset_case_analysis [get_ports scan_en]

# flow-only electrical targets: in run rebuild a BUFx10 drove 98 loads and
# the scan-enable tree fed up to 0.3265 ns to register SE pins at SS, against
# the cells' 0.32 ns; a fanout bound and a lower slew bound make the
# resizer split such nets ahead of routing (sign-off keeps the cells' limits)
set_max_fanout 32 [current_design]
set_max_transition 300 [current_design]
