# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_outline.png" width="260" alt="dma_translator final layout of run outline, die 196 x 281 um">

The RTL was frozen at fdc67e6 (that of 6fe98af, with RINGS = 48 as its
default). One change has come since, with its reason from a report: the
pick loop's pointer is held as a mask of the rings after the last pick
(d57ffbc), since run `freeze` missed setup in the pick loop by 41.1 ps and
its trial B0 netlist by 89.3 ps (review item R11). Later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets and results

Run `rebuild` (`runs/rebuild.rst`) is one `make signoff` from a clean clone
of 92d03fc: SIGNOFF FAIL with 25 groups passed, setup -47.9 ps at SS, hold
met, no clock pin over the slew limit, 19 signal pins over 0.32 ns at SS,
IR 13.97% on the old grid, clock insertion 414.4 ps and skew 62.5 ps. The
table below still gives run `outline`. After 92d03fc the grid (18789b0,
`runs/ir_grid.rst`, drop analysed at 15.7 and 19.5 mV) and the clock tree
(be648bd, `runs/cts_balance.rst`) changed; neither has been routed.

Figures come from run `outline` (`runs/outline.rst`): the flow of commit
0ed49d6 on the RTL of d57ffbc, die 196 x 281 um, built from an empty build
folder through detailed routing and the final stage, and the full
`signoff run` of that layout (`runs/signoff_outline.rst`,
`runs/signoff.csv`) with the project's own checks. The ECO stage is not in
the signed-off layout. The flow's later commits changed comments, the ECO
script and the Makefile's chain (the final stage now built from the routed
database, as this run's was) only.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload` |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 7 | testbench `+test=workload` |
| cell count | about 48,000 | 72,655 after synthesis, 92,773 in the final layout (taps included) | `outline` |
| setup at SS, hold at FF, extracted | 0 ps | -56.8 ps (566 endpoints), -0.12 ps (1 endpoint) | `outline` sign-off |
| clock slew, signal slew | locked limits | 60.9 ps on 4 clock pins (TT, limit 60 ps); no signal pin over | `outline` sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 444.5 ps and 80.4 ps | `outline` own checks |
| pick loop slack kept for B0 | 150 ps | 19.1 ps in the final layout; -32.6 ps with the trial B0 mux, which needs 34 of 30 spare gates | `outline` |
| utilization of the L core | 52% | 52.46% | `outline` own checks |
| SLVT share of cells | at most 28% | 10.41% | `outline` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.19%, 26.3 um | `outline` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `outline` own checks |
| reset X-check (four-state) | no unknown control output | passed | `outline` own checks |
| coverage | 90% of lines and branches | passed | `outline` sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20, 2 survivors listed | `outline` sign-off |
| detailed routing | no violation | 0 after 7 rounds | `outline` |
| grid, LVS, routing | locked limits | passed | `outline` sign-off |
| DRC | no class beyond a stock block's | none | `outline` sign-off |
| IR drop | 3% | 13.98% (VDD), 10.95% (VSS) | `outline` sign-off |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 groups passed; slack, clocks and IR fail on open rows | `outline` sign-off |

## What is closed and what is open

Closed: the full-size RTL passes all twelve testbench runs, coverage and
the mutant bars are met, and the second review's cases S1 to S6 each have a
directed test seen to fail on a planted fault. The protocol models pass
(`make model`). Run `outline` took the RTL from an empty build folder
through the flow on the designed L floorplan (macros mirrored only,
supplies on M8 and M9, scan chains reordered along the clock tree, spare
clusters) to detailed routing free of violations and GDS. Its sign-off
passed 23 groups, DRC, grid, LVS, routing and signal slew among them, and
utilization is on target at 52.46%. Against run `mask`, setup went from
-96.0 to -56.8 ps, hold from -6.3 to -0.12 ps, clock skew from 103.7 to
80.4 ps, and clock pins over the slew limit from 6 to 4.

Open (each in `signoff/pending` with its figure):
- The design is not signed off: setup -56.8 ps at SS (the round-robin tree,
  with 77 ps of clock skew between the slices), hold -0.12 ps at FF on one
  macro data input, 4 clock pins 0.9 ps over the slew limit, and a static
  drop of 13.98%, the macros worst.
- The ECO stage (`flow/eco.tcl`) is not in the signed-off layout, and the
  final stage is built from the routed database. On run
  `outline`'s routed database its repair reached +6.6 ps of setup and
  +5.2 ps of hold at the flow's extraction, but its detailed routing
  counted 2.8 million violations in its first round (23,347 in the routing
  stage) and was stopped, with the cause not found.
- The pick loop keeps 19.1 ps, not 150 ps, and the trial B0 netlist needs
  34 spare gates, since synthesis merged the mask's load enable into terms
  that the slices share (review item R11).
- Clock insertion (444.5 ps) and skew (80.4 ps) miss the plan; the trunk is
  not held to M6 and M7.
- The cell count is 92,773 against about 48,000.
- Two mutant survivors change no output and have no test.
- The locked limits set `cells = 96000`, twice the requirements' figure.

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

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table). Run records are in `runs/`.
