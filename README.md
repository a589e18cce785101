# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_full.png" width="260" alt="dma_translator final layout of run full, die 196 x 281 um">

The RTL was frozen at fdc67e6 (that of 6fe98af, with RINGS = 48 as its
default). One change has come since, with its reason from a report: the
pick loop's pointer is held as a mask of the rings after the last pick
(d57ffbc), since run `freeze` missed setup in the pick loop by 41.1 ps and
its trial B0 netlist by 89.3 ps (review item R11). Later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets and results

Figures come from run `full` (`runs/full.rst`): `make signoff
NUM_CORES=8` in a new clone of c6485d5 with an empty build folder, on the
RTL of d57ffbc, die 196 x 281 um, through the ECO stage, GDS, the full
`signoff run` in both modes and the own checks. While it routed, the folder
was brought to 9d1a19b, which raised the ECO stage's setup margin from 5
to 25 ps after run `eco` (`runs/eco.rst`); the ECO stage had not started.
Sign-off figures are in `runs/signoff.csv` (slack figures renewed from run
`full` by `signoff run --only slack --record`). The flow and RTL of the
figures are those of 9d1a19b. The commit after them adds the
threshold-swap stage (`make vtswap`, `flow/vt_swap.tcl`) between the ECO
and the final stage, which run `full` did not have.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload` |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 7 | testbench `+test=workload` |
| cell count | about 48,000 | 72,631 in the synthesis netlist, 86,956 placed cells (sign-off counts) | `full` |
| setup at SS, hold at FF, extracted | 0 ps | -3.36 ps (2 pick-loop endpoints, TNS -5.3 ps), +3.40 ps | `full` sign-off |
| clock slew, signal slew | locked limits | no pin over (clock 20.6 ps, signal 0.2871 ns) | `full` sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 389.6 ps and 58.5 ps | `full` own checks |
| pick loop slack kept for B0 | 150 ps | -34.4 ps in run `chain`, -80.6 ps with the trial B0 mux (released-ring select -216.1 ps), 34 of 30 spare gates; in run `full` the loop holds the worst setup path, -3.36 ps | `chain` B0 trial, `full` sign-off |
| utilization of the L core | 52% | 54.45% (52% needs a die of 200.48 x 287.43 um, L core 48,672 um2) | `full` own checks |
| SLVT share of cells | at most 28% | 10.86% | `full` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.05%, 26.0 um | `full` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `full` own checks |
| reset X-check (four-state) | no unknown control output | passed | `full` own checks |
| coverage | 90% of lines and branches | passed | `full` sign-off |
| mutants | 26 of 30, 14 of 20 in control | passed, 2 survivors listed | `full` sign-off |
| detailed routing | no violation | 0 (routing stage and ECO stage) | `full` |
| grid, LVS, routing | locked limits | passed | `full` sign-off |
| DRC | no class beyond a stock block's | passed | `full` sign-off |
| IR drop | 3% | 2.25% (VDD), 2.71% (VSS) | `full` sign-off |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 groups passed; slack fails on setup (and on the hold row it made stale, since removed); record failed on the old setup figure, since renewed | `full` sign-off |

## What is closed and what is open

Closed: the full-size RTL passes all twelve testbench runs, coverage and
the mutant bars are met, and the second review's cases S1 to S6 each have a
directed test seen to fail on a planted fault. The protocol models pass
(`make model`). Run `full` took the RTL from an empty build folder through
the ECO stage to a routed layout free of violations and GDS, and its
sign-off passed 27 groups: DRC and LVS with the M8 mesh over the macros,
IR drop under 3% on both supplies, clock and signal slew, port skew,
routing, grid, power, crossings, equivalence and hold at FF. Clock
insertion (389.6 ps), SLVT share, spares, scan shift and the X-check pass.

Open (each in `signoff/pending` with its figure):
- The design is not signed off: setup misses by 3.36 ps at SS on 2
  endpoints of the pick loop (TNS -5.3 ps). The ECO stage's repair reached
  +13.6 ps at the flow's extraction, and routing every net again took
  16.9 ps of it.
- Clock skew 58.5 ps against the plan's 40 ps; the worst setup path
  launches 68.5 ps after it captures.
- Utilization 54.45% against 52 +- 1%: gate copies and hold buffers grew
  the cell area to 13,892 um2. 52% needs a die of 200.48 x 287.43 um.
- The pick loop keeps no slack, not 150 ps, and the trial B0 netlist
  misses by 80.6 ps in the loop and 216.1 ps at the released-ring select,
  with 34 of the 30 spare gates (review item R11, run `chain`).
- The cell count is 86,956 placed cells against about 48,000.
- Two mutant survivors change no output and have no test.
- The locked limits set `cells = 96000`, twice the requirements' figure.
- The sign-off was not run again in full after the hold row was removed;
  its slack group ran again for the record (`runs/full.rst`).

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
| `make eco` | the last timing repair on the routed database (`flow/eco.tcl`): repair at the flow's extraction, then every net routed again from the guides; it writes `5_4_eco.odb` |
| `make vtswap` | threshold swaps on the ECO's routed database (`flow/vt_swap.tcl`): cells on paths that miss setup at the flow's extraction go to their SLVT twin of the same footprint, so no wire moves; it writes `5_5_vt.odb`, from which the final stage is built |
| `make signoff` | the whole flow, `signoff run signoff/dma_translator.toml` and the project's own checks (`scripts/own_checks.sh`) |
| `make own_checks`, `make layout_checks_fails` | the own checks alone, and each layout check seen to fail |
| `make b0_trial` | the trial B0 netlist from spares, timed on the final database |

The test command, which `.ci/run` calls, is `make -j 2 ci NUM_CORES=7`.
`make signoff ECO=0` builds the final stage without the ECO stage.

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table). Run records are in `runs/`.
