include = "signoff/dma_translator_b0.limits.toml"
design = "design_b0.json"
patience = 4

# revision B0: the RTL is A0's with eco/b0.patch applied (make b0_rtl), and
# its netlist and layout are those of the flow variant b0
[vars]
variant = "b0"

# synth: make b0_synth (the B0 RTL synthesized as variant b0)
[files]
synth = "build/flow/results/asap7/dma_translator/$variant/1_synth.v"
odb = "build/flow/results/asap7/dma_translator/$variant/6_final.odb"
gds = "build/flow/results/asap7/dma_translator/$variant/6_final.gds"

# a metal-only change on A0's final database: spare cells take the new
# logic, so no cell is added, removed, resized or moved, and the base
# layers, the clock tree, the pins and the outline stay A0's
[frozen]
start = "build/flow/results/asap7/dma_translator/base/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# drivers and loads of every port are the specification's choice
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = ["xhc*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["iommu_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

# scan ports: 4 ns against their chain's clock in shift mode; in the
# functional mode they carry nothing and keep the controllers' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in the layout; scan_out is tied low in the RTL"

# port bits that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["iommu_req_data[62]", "iommu_req_data[63]"]
reason = "bits 63:62 of the IOMMU request are zero by the interface definition"

[[allow]]
what = "unread_input"
names = ["iommu_cpl_data[62]", "iommu_cpl_data[63]", "iommu_cpl_data[64]", "iommu_cpl_data[65]", "iommu_cpl_data[66]", "iommu_cpl_data[67]", "iommu_cpl_data[68]", "iommu_cpl_data[69]", "iommu_cpl_data[70]", "iommu_cpl_data[71]", "iommu_cpl_data[72]", "iommu_cpl_data[73]", "iommu_cpl_data[74]", "iommu_cpl_data[75]", "iommu_cpl_data[76]", "iommu_cpl_data[77]", "iommu_cpl_data[78]", "iommu_cpl_data[79]", "iommu_cpl_data[80]", "iommu_cpl_data[81]", "iommu_cpl_data[82]", "iommu_cpl_data[83]", "iommu_cpl_data[84]", "iommu_cpl_data[85]", "iommu_cpl_data[86]", "iommu_cpl_data[87]", "iommu_cpl_data[88]", "iommu_cpl_data[89]", "iommu_cpl_data[90]", "iommu_cpl_data[91]", "iommu_cpl_data[92]", "iommu_cpl_data[93]", "iommu_cpl_data[94]", "iommu_cpl_data[95]"]
reason = "completion bits 95:62 are ignored in both message kinds"

[[allow]]
what = "unread_input"
names = ["xhc0_req_data[109]", "xhc0_req_data[110]", "xhc0_req_data[111]", "xhc1_req_data[109]", "xhc1_req_data[110]", "xhc1_req_data[111]", "xhc2_req_data[109]", "xhc2_req_data[110]", "xhc2_req_data[111]", "xhc3_req_data[109]", "xhc3_req_data[110]", "xhc3_req_data[111]"]
reason = "request bits 111:109 are reserved and ignored"

# register access between the ring and the core clock
[[crossing]]
scheme = "synchroniser"
from = ["node.request", "registers.ack"]
reason = "the access request level and its acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["node.address", "node.write", "node.data"]
reason = "the ring node holds address, direction and write data from request to acknowledge, and the registers load them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["registers.held_data", "registers.held_error"]
reason = "the registers hold read data and error until the request drops, and the ring node loads them only on the synchronized acknowledge"

# resets: asserted asynchronously, released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.reset_sync_hold", "core_reset.reset_sync_meta"]
modes = ["func"]
reason = "core reset, released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["node_reset.reset_sync_hold", "node_reset.reset_sync_meta"]
modes = ["func"]
reason = "ring reset, released through its two-flop synchronizer"

# static drop fed at the bumps, one a rail every 50 um; the two source lines
# are generated by scripts/power_sources.tcl from the floorplan database
[power]
sources.VDD = [["M9", 13.520, 12.500], ["M9", 17.920, 12.500], ["M9", 4.720, 12.500], ["M9", 9.120, 12.500], ["M9", 57.520, 12.500], ["M9", 61.920, 12.500], ["M9", 66.320, 12.500], ["M9", 105.920, 12.500], ["M9", 110.320, 12.500], ["M9", 114.720, 12.500], ["M9", 119.120, 12.500], ["M9", 158.720, 12.500], ["M9", 163.120, 12.500], ["M9", 167.520, 12.500], ["M9", 13.520, 62.500], ["M9", 17.920, 62.500], ["M9", 4.720, 62.500], ["M9", 9.120, 62.500], ["M9", 57.520, 62.500], ["M9", 61.920, 62.500], ["M9", 66.320, 62.500], ["M9", 105.920, 62.500], ["M9", 110.320, 62.500], ["M9", 114.720, 62.500], ["M9", 119.120, 62.500], ["M9", 158.720, 62.500], ["M9", 163.120, 62.500], ["M9", 167.520, 62.500], ["M9", 13.520, 112.500], ["M9", 17.920, 112.500], ["M9", 4.720, 112.500], ["M9", 9.120, 112.500], ["M9", 57.520, 112.500], ["M9", 61.920, 112.500], ["M9", 66.320, 112.500], ["M9", 105.920, 112.500], ["M9", 110.320, 112.500], ["M9", 114.720, 112.500], ["M9", 119.120, 112.500], ["M9", 158.720, 112.500], ["M9", 163.120, 112.500], ["M9", 167.520, 112.500], ["M9", 13.520, 162.500], ["M9", 17.920, 162.500], ["M9", 4.720, 162.500], ["M9", 9.120, 162.500], ["M9", 57.520, 162.500], ["M9", 61.920, 162.500], ["M9", 66.320, 162.500], ["M9", 105.920, 162.500], ["M9", 110.320, 162.500], ["M9", 114.720, 162.500], ["M9", 119.120, 162.500], ["M9", 158.720, 162.500], ["M9", 163.120, 162.500], ["M9", 167.520, 162.500], ["M9", 13.520, 212.500], ["M9", 17.920, 212.500], ["M9", 4.720, 212.500], ["M9", 9.120, 212.500], ["M9", 57.520, 212.500], ["M9", 61.920, 212.500], ["M9", 66.320, 212.500], ["M9", 105.920, 212.500], ["M9", 110.320, 212.500], ["M9", 13.520, 262.500], ["M9", 17.920, 262.500], ["M9", 4.720, 262.500], ["M9", 9.120, 262.500], ["M9", 57.520, 262.500], ["M9", 61.920, 262.500], ["M9", 66.320, 262.500], ["M9", 105.920, 262.500], ["M9", 110.320, 262.500]]
sources.VSS = [["M9", 33.320, 37.500], ["M9", 37.720, 37.500], ["M9", 42.120, 37.500], ["M9", 81.720, 37.500], ["M9", 86.120, 37.500], ["M9", 90.520, 37.500], ["M9", 94.920, 37.500], ["M9", 130.120, 37.500], ["M9", 134.520, 37.500], ["M9", 138.920, 37.500], ["M9", 143.320, 37.500], ["M9", 182.920, 37.500], ["M9", 33.320, 87.500], ["M9", 37.720, 87.500], ["M9", 42.120, 87.500], ["M9", 81.720, 87.500], ["M9", 86.120, 87.500], ["M9", 90.520, 87.500], ["M9", 94.920, 87.500], ["M9", 130.120, 87.500], ["M9", 134.520, 87.500], ["M9", 138.920, 87.500], ["M9", 143.320, 87.500], ["M9", 182.920, 87.500], ["M9", 33.320, 137.500], ["M9", 37.720, 137.500], ["M9", 42.120, 137.500], ["M9", 81.720, 137.500], ["M9", 86.120, 137.500], ["M9", 90.520, 137.500], ["M9", 94.920, 137.500], ["M9", 130.120, 137.500], ["M9", 134.520, 137.500], ["M9", 138.920, 137.500], ["M9", 143.320, 137.500], ["M9", 182.920, 137.500], ["M9", 33.320, 187.500], ["M9", 37.720, 187.500], ["M9", 42.120, 187.500], ["M9", 81.720, 187.500], ["M9", 86.120, 187.500], ["M9", 90.520, 187.500], ["M9", 94.920, 187.500], ["M9", 33.320, 237.500], ["M9", 37.720, 237.500], ["M9", 42.120, 237.500], ["M9", 81.720, 237.500], ["M9", 86.120, 237.500], ["M9", 90.520, 237.500], ["M9", 94.920, 237.500], ["M9", 33.320, 286.479], ["M9", 37.720, 286.479], ["M9", 42.120, 286.479], ["M9", 81.720, 286.479], ["M9", 86.120, 286.479], ["M9", 90.520, 286.479], ["M9", 94.920, 286.479]]

# hand-off views: the committed LEF and Liberty equal those that make handoff
# builds from this revision's final database before the sign-off
[[rebuilt]]
committed = "views/b0/dma_translator.lef"
built = "build/handoff/b0/dma_translator.lef"

[[rebuilt]]
committed = "views/b0/dma_translator_*.lib"
built = "build/handoff/b0/dma_translator_*.lib"
