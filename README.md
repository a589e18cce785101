# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/grt_base.png" width="260" alt="dma_translator after global routing, RINGS = 48">

## Targets and results

Testbench, coverage and mutant figures come from commit 254d043. Synthesis
and placement figures come from runs `synth_c6fe` and `place_c6fe` on commit
6fe98af. Clock tree and routing figures come from the first full pass, run
`base` (`runs/cts_base.rst`, `runs/route_base.rst`), on the RTL of 6fe98af
with the flow scripts of 11e7c7a.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload` |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 7 | testbench `+test=workload` |
| cell count | about 48,000 | 66,864 after synthesis, 89,451 after the clock tree (13,235 hold buffers) | `synth_c6fe`, `base` |
| placed setup WNS at SS | no worse than -62 ps (5% of 1.25 ns) | -3.3 ps; -5.3 ps with the scripts of dc5eb7d | `place_c6fe`, `place_base` |
| setup and hold after the clock tree | 0 ps | -1.7 ps at SS, -26.7 ps at FF (scan inputs) | `base` |
| setup and hold after global routing | 0 ps | -6.1 ps at SS, 7.2 ps at FF | `base` |
| clock insertion and skew at SS | under 400 ps and 40 ps | 561 ps and 160 ps (placement parasitics) | `base` |
| pick loop slack kept for B0 | 150 ps | 23.8 ps; -49.4 ps with the trial B0 mux | `b0_trial` |
| utilization of the L core | 52% | 56.9% placed, 61.4% after the clock tree | `place_c6fe`, `base` |
| SLVT share of cells | at most 28% | 9.0% after the clock tree | `base` |
| spare cells | at least 2% of cell area, 30 um reach | 2.31%, 26.2 um after the clock tree | `base` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | `signoff run --only coverage` on 254d043 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff run --only mutants` on 254d043 |
| 800 MHz at SS and hold at FF on extracted parasitics, modes, IR drop, DRC, LVS | locked limits | not run yet | |

## What is closed and what is open

Closed: the full-size RTL passes all twelve testbench runs, coverage and
the mutant bars are met, and the placed design is within 5% of the period
at SS. The protocol models pass (`make model`). The design stands on the
designed L floorplan with the notch blocked on every layer, macros mirrored
only (never turned), the power grid on M8 and M9, scan flops and eight
chains, and spare clusters. The clock tree hangs the macros on register
leaves, and global routing has no overflow.

Open:
- The design is not signed off. The full `signoff run` has not reached a
  verdict. The first full pass reached detailed routing, which still had
  9,101 violations after its third round, and global routing leaves -6.1 ps
  at SS in the pick loop (`runs/route_base.rst`).
- RTL freeze is not declared. The trial B0 netlist leaves the pick loop at
  -49.4 ps (review item R11), and closing it needs an RTL change.
- The cell count is 40% over the planned 48,000 at the lowest legal RINGS
  (`runs/synth_first.rst`), and 86% over it after the clock tree.
- Clock insertion and skew miss the plan, and the scan chains are not
  reordered along the tree, so scan paths took 13,235 hold buffers.
- The clock trunk is routed on M2 to M7, not held to M6 and M7.
- Utilization is above 52%, so the outline grows at RTL freeze.
- Three mutant survivors change no output and have no test
  (`signoff/pending`).
- The locked limits set `cells = 96000`, twice the requirements' figure of
  about 48,000; the project counts against 48,000 (`signoff/pending`).

## Using it

The project needs OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, rumur (for the models) and the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS signs the
design off. The block is flat, so its flat timing is the sign-off's own.

| Command | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow, a stage at a time, redone when its inputs' content changes |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan_check` | the floorplan and scan check on the placed database |
| `make model` | the Murphi protocol models |
| `make ci` | what continuous integration runs (`.ci/run`) |
| `make place_report`, `make grt_report` | timing, area and the layout picture of the placed or globally routed database |
| `make eco` | the last timing repair on the routed database (`flow/eco.tcl`) |
| `make signoff` | the whole flow, `signoff run signoff/dma_translator.toml` and the project's own checks (`scripts/own_checks.sh`) |
| `make own_checks`, `make layout_checks_fails` | the own checks alone, and each layout check seen to fail |
| `make b0_trial` | the trial B0 netlist from spares, timed on the final database |

The test command, which `.ci/run` calls, is `make -j 2 ci NUM_CORES=7`.

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table). Run records are in `runs/`.
