include = "signoff/dma_translator.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dma_translator/base/1_synth.v"
odb = "build/flow/results/asap7/dma_translator/base/6_final.odb"
gds = "build/flow/results/asap7/dma_translator/base/6_final.gds"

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
