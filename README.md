# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_chain.png" width="260" alt="dma_translator final layout of run chain, die 196 x 281 um">

The RTL was frozen at fdc67e6 (that of 6fe98af, with RINGS = 48 as its
default). One change has come since, with its reason from a report: the
pick loop's pointer is held as a mask of the rings after the last pick
(d57ffbc), since run `freeze` missed setup in the pick loop by 41.1 ps and
its trial B0 netlist by 89.3 ps (review item R11). Later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets and results

Figures come from run `chain` (`runs/chain.rst`): `make signoff
NUM_CORES=8` in a new clone of f6d4672 with an empty build folder, on the
RTL of d57ffbc, die 196 x 281 um. Its clock tree stage stopped on an
error; the same folder was brought to 2db80b7 and `make signoff
NUM_CORES=8 ECO=0` went on from the clock tree to GDS, the full
`signoff run` and the own checks. ECO=0 leaves out the ECO stage, which
is in the chain by default and has not yet been run to its end on a full
layout (`runs/eco_trial.rst`). Sign-off figures are in `runs/signoff.csv`.
Later commits change documents and the pending rows only.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload` |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 7 | testbench `+test=workload` |
| cell count | about 48,000 | 72,655 after synthesis, 86,934 placed cells (sign-off count) | `chain` |
| setup at SS, hold at FF, extracted | 0 ps | -46.4 ps (551 endpoints), -0.29 ps (2 endpoints) | `chain` sign-off |
| clock slew, signal slew | locked limits | no pin over (clock 20.4 ps, signal 0.3001 ns) | `chain` sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 393.3 ps and 59.5 ps | `chain` own checks |
| pick loop slack kept for B0 | 150 ps | 19.1 ps in run `outline`; -32.6 ps with the trial B0 mux, 34 of 30 spare gates; not timed on run `chain` | `outline` |
| utilization of the L core | 52% | 54.43% | `chain` own checks |
| SLVT share of cells | at most 28% | 9.95% | `chain` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.05%, 26.0 um | `chain` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `chain` own checks |
| reset X-check (four-state) | no unknown control output | passed | `chain` own checks |
| coverage | 90% of lines and branches | passed | `chain` sign-off |
| mutants | 26 of 30, 14 of 20 in control | passed, 2 survivors listed | `chain` sign-off |
| detailed routing | no violation | 0 | `chain` |
| grid, LVS, routing | locked limits | passed | `chain` sign-off |
| DRC | no class beyond a stock block's | passed | `chain` sign-off |
| IR drop | 3% | 2.25% (VDD), 2.72% (VSS) | `chain` sign-off |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 groups passed; slack fails; ir, electrical and record failed on rows that the run cleared, since brought in line | `chain` sign-off |

## What is closed and what is open

Closed: the full-size RTL passes all twelve testbench runs, coverage and
the mutant bars are met, and the second review's cases S1 to S6 each have a
directed test seen to fail on a planted fault. The protocol models pass
(`make model`). Run `chain` took the RTL from an empty build folder to a
routed layout free of violations and GDS, and its sign-off passed 25
groups: DRC and LVS with the M8 mesh over the macros, IR drop under 3% on
both supplies, clock and signal slew, routing and grid. Clock insertion
(393.3 ps), SLVT share, spares, scan shift and the X-check pass.

Open (each in `signoff/pending` with its figure):
- The design is not signed off: setup -46.4 ps at SS (551 endpoints, the
  worst on clock gate copies' enables) and hold -0.29 ps at FF on two
  port paths. The ECO stage is in the chain but was left out of run
  `chain` for time; on run rebuild's database its repair reached +5.5 ps
  at the flow's extraction and its first routing round matched the
  routing stage's, but it has not been routed to the end.
- Clock skew 59.5 ps against the plan's 40 ps.
- Utilization 54.43% against 52 +- 1%: gate copies and hold buffers grew
  the cell area to 13,886 um2.
- The pick loop keeps 19.1 ps, not 150 ps, and the trial B0 netlist needs
  34 spare gates (review item R11); not timed again on run `chain`.
- The cell count is 86,934 placed cells against about 48,000.
- Two mutant survivors change no output and have no test.
- The locked limits set `cells = 96000`, twice the requirements' figure.
- The sign-off was not run again after the pending rows were brought in
  line with run `chain`.

## Using it

The project needs OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, rumur (for the models) and the `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS signs the
design off. The block is flat, so its flat timing is the sign-off's own.

| Command | Does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow, a stage at a time, redone when its inputs' content changes |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan_check` | the floorplan and scan check on the placed database |
| `make model` | the Murphi protocol models |
| `make ci` | what continuous integration runs (`.ci/run`) |
| `make place_report`, `make grt_report`, `make final_report` | timing, area and the layout picture of the placed, globally routed or final database |
| `make eco` | the last timing repair on the routed database (`flow/eco.tcl`): repair at the flow's extraction, then every net routed again from the guides; it writes `5_4_eco.odb`, from which the final stage is built |
| `make signoff` | the whole flow, `signoff run signoff/dma_translator.toml` and the project's own checks (`scripts/own_checks.sh`) |
| `make own_checks`, `make layout_checks_fails` | the own checks alone, and each layout check seen to fail |
| `make b0_trial` | the trial B0 netlist from spares, timed on the final database |

The test command, which `.ci/run` calls, is `make -j 2 ci NUM_CORES=7`.
`make signoff ECO=0` builds the final stage without the ECO stage.

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table). Run records are in `runs/`.
