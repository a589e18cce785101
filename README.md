# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_mask.png" width="260" alt="dma_translator final layout of run mask, die 192 x 275 um">

The RTL was frozen at fdc67e6 (that of 6fe98af, with RINGS = 48 as its
default). One change has come since, with its reason from a report: the
pick loop's pointer is held as a mask of the rings after the last pick
(d57ffbc), since run `freeze` missed setup in the pick loop by 41.1 ps and
its trial B0 netlist by 89.3 ps (review item R11). Later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets and results

Figures come from run `mask` (`runs/mask.rst`): the flow of commit 173f2db
on the RTL of d57ffbc, die 192 x 275 um, through detailed routing and the
final stage, and the full `signoff run` of that layout
(`runs/signoff_mask.rst`, `runs/signoff.csv`) with the project's own checks
(the scan shift after f5d5f0b). The ECO stage did not complete in it.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload` |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 7 | testbench `+test=workload` |
| cell count | about 48,000 | 72,655 after synthesis, 92,288 in the final layout (taps included) | `mask` |
| setup at SS, hold at FF, extracted | 0 ps | -96.0 ps (757 endpoints), -6.3 ps (1 endpoint) | `mask` sign-off |
| clock slew, signal slew | locked limits | 101.6 ps on 6 clock pins (TT), 49 pins over 0.32 ns (SS) | `mask` sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 447.6 ps and 103.7 ps | `mask` own checks |
| pick loop slack kept for B0 | 150 ps | 24.6 ps after global routing; -39.1 ps with the trial B0 mux, which needs 34 of 30 spare gates | `mask` |
| utilization of the L core | 52% | 54.52% | `mask` own checks |
| SLVT share of cells | at most 28% | 10.29% | `mask` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.17%, 25.6 um | `mask` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `mask` own checks |
| reset X-check (four-state) | no unknown control output | passed | `mask` own checks |
| coverage | 90% of lines and branches | passed | `mask` sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20, 2 survivors listed | `mask` sign-off |
| detailed routing | no violation | 0 after 9 rounds | `mask` |
| grid, LVS, routing | locked limits | passed | `mask` sign-off |
| DRC | no class beyond a stock block's | 21 markers of V2.S.1 beside rail jumpers | `mask` sign-off |
| IR drop | 3% | 12.9% (VDD), 12.0% (VSS) | `mask` sign-off |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 groups passed; DRC fails, slack, clock slew, signal slew and IR fail on open rows | `mask` sign-off |

## What is closed and what is open

Closed: the full-size RTL passes all twelve testbench runs, coverage and
the mutant bars are met, and the second review's cases S1 to S6 each have a
directed test seen to fail on a planted fault. The protocol models pass
(`make model`). Run `mask` took the RTL through the flow on the designed L
floorplan (macros mirrored only, supplies on M8 and M9, scan chains
reordered along the clock tree, spare clusters) to detailed routing free of
violations and GDS, and its sign-off passed 23 groups, grid, LVS and routing
among them. The static drop was traced (`runs/ir_trace.rst`): a stale
source table and rails fed only at their ends were its main causes, and the
floorplan check now fails on a stale source table. Against run `freeze`,
the drop fell from 30.6% to 12.9%, clock insertion from 510.1 to 447.6 ps,
skew from 205.7 to 103.7 ps, and clock pins over the slew limit from 179 to
6.

Open (each in `signoff/pending` with its figure):
- The design is not signed off: setup -96.0 ps at SS in the pick loop,
  hold -6.3 ps at FF, 6 clock pins and 49 signal pins over the slew limits,
  a static drop of 12.9% (the macros worst, with the cells up to about
  6%), and 21 DRC markers where rail jumpers meet the first stack column.
- The ECO stage (`flow/eco.tcl`) has not completed a run; in run `mask` its
  repair reached -5.2 ps of setup before detailed routing, which was
  stopped at the end of the session.
- The pick loop keeps 24.6 ps, not 150 ps, and the trial B0 netlist needs
  34 spare gates, since synthesis merged the mask's load enable into terms
  that the slices share (review item R11).
- Clock insertion (447.6 ps) and skew (103.7 ps) miss the plan; the trunk is
  not held to M6 and M7.
- The cell count is 92,288 against about 48,000.
- Utilization is 54.52%; 52% at this area needs a die of about 196 x 281 um.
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
| `make eco` | the last timing repair on the routed database (`flow/eco.tcl`) |
| `make signoff` | the whole flow, `signoff run signoff/dma_translator.toml` and the project's own checks (`scripts/own_checks.sh`) |
| `make own_checks`, `make layout_checks_fails` | the own checks alone, and each layout check seen to fail |
| `make b0_trial` | the trial B0 netlist from spares, timed on the final database |

The test command, which `.ci/run` calls, is `make -j 2 ci NUM_CORES=7`.

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table). Run records are in `runs/`.
