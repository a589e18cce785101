source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 37.5 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# configuration ring clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# functional mode: the scan multiplexers select functional data and the
# reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# controller ports
set outside [at_mean_arrival clk]
set controller_inputs [get_ports {xhc*_req_valid xhc*_req_data[*]}]
set controller_outputs [get_ports xhc*_req_ready]
set_input_delay {*}$outside -max 625 $controller_inputs
set_input_delay {*}$outside -min 0 $controller_inputs
set_output_delay {*}$outside -max 625 $controller_outputs
set_output_delay {*}$outside -min 0 $controller_outputs

# axi read and write address ports
set axi_inputs [get_ports {axi_arready axi_awready}]
set axi_outputs [get_ports {axi_ar* axi_aw*} -filter "direction == output"]
set_input_delay {*}$outside -max 560 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 560 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# iommu request, completion and invalidation ports
set iommu_inputs [get_ports {iommu_req_ready iommu_cpl_valid iommu_cpl_data[*]}]
set iommu_outputs [get_ports {iommu_req_valid iommu_req_data[*] iommu_invalidate_done iommu_invalidate_tag[*] iommu_cpl_ready}]
set_input_delay {*}$outside -max 440 $iommu_inputs
set_input_delay {*}$outside -min 0 $iommu_inputs
set_output_delay {*}$outside -max 440 $iommu_outputs
set_output_delay {*}$outside -min 0 $iommu_outputs

# scan chains 0 to 6; the ports are idle in this mode, and the controllers'
# budget keeps the chain ends timed at the core clock
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 625 $scan_core_inputs
set_input_delay {*}$outside -min 0 $scan_core_inputs
set_output_delay {*}$outside -max 625 $scan_core_outputs
set_output_delay {*}$outside -min 0 $scan_core_outputs

# configuration ring ports and scan chain 7
set ring [at_mean_arrival cfg_clk]
set ring_inputs [get_ports {cfg_in_valid cfg_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {cfg_out_valid cfg_out_data[*] scan_out[7]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs


# asynchronous resets: each synchronizer takes the assertion asynchronously
# and passes the release through two flops, so the ports only need a bound of
# one period of their clock. The core's assertion then passes two more flops
# and reaches the registers as a timed synchronous reset.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register access crossing: request and acknowledge pass two-flop
# synchronizers and the held address and data are read two core clock
# cycles after they settle, so one core clock period bounds every crossing
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
