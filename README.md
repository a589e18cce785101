# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/place_c6fe.png" width="260" alt="placed dma_translator, RINGS = 48">

## Targets and results

Testbench, coverage and mutant figures come from commit 4950e6a. Synthesis
and placement figures come from runs `synth_c6fe` and `place_c6fe` on commit 6fe98af, whose RTL
differs from fdc67e6 only in the default of RINGS, which the flow sets to 48
anyway (`runs/`).

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload` |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 7 | testbench `+test=workload` |
| cell count | about 48,000 | 66,864 after synthesis at RINGS = 48 | `synth_c6fe` |
| placed setup WNS at SS | no worse than -62 ps (5% of 1.25 ns) | -3.3 ps; -5.3 ps with the scripts of dc5eb7d | `place_c6fe`, `place_base` |
| pick loop slack kept for B0 | 150 ps | 43 ps (payload), 309 ps (pointer) | `place_c6fe` |
| utilization of the L core | 52% | 56.9% | `place_c6fe` |
| SLVT share of cells | at most 28% | 17.1% after synthesis, 9.9% placed | `synth_c6fe`, `place_c6fe` |
| spare cells | at least 2% of cell area, 30 um reach | 2.9%, 26.4 um | `place_c6fe` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | `signoff run --only coverage` on 4950e6a |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only mutants` on 4950e6a |
| 800 MHz at SS, hold at FF, modes, IR drop, DRC, LVS | locked limits | not run yet | |

## What is closed and what is open

Closed: the full-size RTL passes all twelve testbench runs, coverage and
the mutant bars are met, and the placed design is within 5% of the period
at SS. The protocol models pass (`make model`). The placed design
stands on the designed L floorplan with the notch blocked on every layer,
macros mirrored only (never turned), the power grid on M8 and M9, scan flops
and eight chains, and spare clusters.

Open:
- The cell count is 40% over the planned 48,000 at the lowest legal RINGS
  (`runs/synth_first.rst`).
- The pick payload path keeps 43 ps, not the 150 ps that the revision-B0
  mux needs.
- Utilization is above 52%, so the outline grows at RTL freeze.
- Four mutant survivors have no test, and the release pacing of review item
  S5 is not checked by the testbench (`signoff/pending`).
- The locked limits set `cells = 96000`, twice the requirements' figure of
  about 48,000; the project counts against 48,000 (`signoff/pending`).
- Clock tree, routing, GDS and the full sign-off have not been run. The design
  is not signed off.

## Using it

The project needs OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, rumur (for the models) and the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS signs the
design off.

| Command | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow, a stage at a time, redone when its inputs' content changes |
| `make function` | `signoff run --only lock,design,bench,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan_check` | the floorplan and scan check on the placed database |
| `make model` | the Murphi protocol models |
| `make ci` | what continuous integration runs (`.ci/run`) |
| `make signoff` | the whole flow and `signoff run signoff/dma_translator.toml` |

The test command, which `.ci/run` calls, is `make -j 2 ci NUM_CORES=7`.

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table). Run records are in `runs/`.
