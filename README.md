# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_freeze.png" width="260" alt="dma_translator final layout of run freeze, die 196 x 280 um">

The RTL is frozen at fdc67e6 (that of 6fe98af, with RINGS = 48 as its
default). Later RTL changes need a reason from a report,
a review finding or a failing test.

## Targets and results

Figures come from run `freeze` (`runs/freeze.rst`): the flow of commit
462993d on the frozen RTL, die 196 x 280 um, through detailed routing and
the final stage, and the full `signoff run` of that layout
(`runs/signoff_freeze.rst`, `runs/signoff.csv`). The ECO stage did not
run in it. The clock tree changes of the commits after 462993d
(`runs/cts_tree.rst`) were measured on copies of its placed database and
have not run through routing.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload` |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 7 | testbench `+test=workload` |
| cell count | about 48,000 | 66,864 after synthesis, 88,652 in the final layout (9,285 of them taps) | `freeze` |
| setup at SS, hold at FF, extracted | 0 ps | -41.1 ps (571 endpoints), -7.8 ps (5 endpoints) | `freeze` sign-off |
| clock slew, signal slew | locked limits | 100.8 ps on 179 clock pins (TT), 79 pins over 0.32 ns (SS) | `freeze` sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 510.1 ps and 205.7 ps | `freeze` own checks |
| pick loop slack kept for B0 | 150 ps | 7.4 ps after global routing; -89.3 ps with the trial B0 mux | `freeze` |
| utilization of the L core | 52% | 50.01% | `freeze` own checks |
| SLVT share of cells | at most 28% | 10.39% | `freeze` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.42%, 26.2 um | `freeze` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `freeze` own checks |
| reset X-check (four-state) | no unknown control output | passed | `freeze` own checks |
| coverage | 90% of lines and branches | passed | `freeze` sign-off |
| mutants | 26 of 30, 14 of 20 in control | passed, 3 survivors listed | `freeze` sign-off |
| detailed routing | no violation | 0 after 16 rounds | `freeze` |
| grid, LVS | locked limits | passed but for stale pending rows | `freeze` sign-off |
| IR drop, DRC | locked limits | IR drop 30.6% (VDD) and 24.1% (VSS); DRC passed but for a stale pending row (112 of 560 windows) | `freeze` sign-off |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 groups passed; slack, clock slew, signal slew and IR fail, grid, LVS, routing and DRC only on stale rows | `freeze` sign-off |

## What is closed and what is open

Closed: the full-size RTL passes all twelve testbench runs, coverage and
the mutant bars are met, and the second review's cases S1 to S6 each have a
directed test seen to fail on a planted fault. The protocol models pass
(`make model`). Run `freeze` took the frozen RTL through the flow on the
designed L floorplan (macros mirrored only, supplies on M8 and M9, scan
chains reordered along the clock tree, spare clusters) to detailed routing
free of violations and GDS. In its sign-off, the supply short, the spare
supply pins, the unbuffered scan outputs and the DRC markers of the M8 and
V8 arrays of run base are gone: grid, LVS, routing and DRC (112 of 560
windows) fail only on the pending rows that those fixes made stale. The
scan reorder cut the endpoints that hold repair found after the clock tree
from 9,317 to 2,373, and the final layout has 88,652 cells against 98,734
in run base.

Open (each in `signoff/pending` with its figure):
- The design is not signed off: setup -41.1 ps at SS in the pick loop, hold
  -7.8 ps at FF, clock slew 100.8 ps at TT, 79 pins over the signal slew
  limit, and a static drop of 30.6% on VDD (not yet traced).
- The ECO stage (`flow/eco.tcl`) has not completed a run; run `freeze`
  went from routing to the final stage without it.
- The pick loop keeps 7.4 ps, not 150 ps, so the trial B0 netlist misses by
  89.3 ps (review item R11). This needs an RTL change after the freeze.
- Clock insertion (510.1 ps) and skew (205.7 ps) miss the plan. The clock
  tree changes after 462993d read 487.6 ps and 96.5 ps on the placed
  database and have not been routed; the trunk is not held to M6 and M7.
- The cell count is 88,652 (9,285 of them taps) against about 48,000.
- Utilization is 50.01%; 52% at this netlist's area needs a die of about
  192 x 275 um.
- Three mutant survivors change no output and have no test.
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
| `make eco` | the last timing repair on the routed database (`flow/eco.tcl`) |
| `make signoff` | the whole flow, `signoff run signoff/dma_translator.toml` and the project's own checks (`scripts/own_checks.sh`) |
| `make own_checks`, `make layout_checks_fails` | the own checks alone, and each layout check seen to fail |
| `make b0_trial` | the trial B0 netlist from spares, timed on the final database |

The test command, which `.ci/run` calls, is `make -j 2 ci NUM_CORES=7`.

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table). Run records are in `runs/`.
