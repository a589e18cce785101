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

Figures come from run `full_vt` (`runs/full.rst`): `make signoff
NUM_CORES=8` in a new clone of c6485d5 with an empty build folder, on the
RTL of d57ffbc, die 196 x 281 um, through the ECO stage, GDS, the full
`signoff run` in both modes and the own checks (run `full`, which missed
setup by 3.36 ps on 2 endpoints). While it routed, the folder was brought
to 9d1a19b, which raised the ECO stage's setup margin from 5 to 25 ps
after run `eco` (`runs/eco.rst`), before the ECO stage started. After its
verdict the folder was brought to 9e0c2bf, which adds the threshold-swap
stage (`make vtswap`) between the ECO and the final stage, and `make
signoff NUM_CORES=8` rebuilt that stage, the final stage, the sign-off and
the own checks: run `full_vt`. Its flow and RTL are those of 9e0c2bf;
later commits change documents only. `runs/signoff.csv` holds run
`full`'s figures (slack renewed by `signoff run --only slack --record`),
against which run `full_vt`'s record check passed.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload` |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 7 | testbench `+test=workload` |
| cell count | about 48,000 | 72,631 in the synthesis netlist, 86,956 placed cells (sign-off counts) | `full` |
| setup at SS, hold at FF, extracted | 0 ps | +4.9 ps, +3.4 ps (run `full`: -3.36 ps on 2 pick-loop endpoints before 8 threshold swaps) | `full_vt` sign-off |
| clock slew, signal slew | locked limits | no pin over (clock 20.6 ps, signal 0.2871 ns) | `full_vt` sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 389.6 ps and 58.5 ps | `full_vt` own checks |
| pick loop slack kept for B0 | 150 ps | -34.4 ps in run `chain`, -80.6 ps with the trial B0 mux (released-ring select -216.1 ps), 34 of 30 spare gates; in run `full` the loop held the worst setup path, -3.36 ps | `chain` B0 trial, `full` sign-off |
| utilization of the L core | 52% | 54.45% (52% needs a die of 200.48 x 287.43 um, L core 48,672 um2) | `full_vt` own checks |
| SLVT share of cells | at most 28% | 10.87% | `full_vt` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.05%, 26.0 um | `full_vt` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `full_vt` own checks |
| reset X-check (four-state) | no unknown control output | passed | `full_vt` own checks |
| coverage | 90% of lines and branches | passed | `full_vt` sign-off |
| mutants | 26 of 30, 14 of 20 in control | passed, 2 survivors listed | `full_vt` sign-off |
| detailed routing | no violation | 0 (routing stage and ECO stage) | `full` |
| grid, LVS, routing | locked limits | passed | `full_vt` sign-off |
| DRC | no class beyond a stock block's | passed | `full_vt` sign-off |
| IR drop | 3% | 2.25% (VDD), 2.71% (VSS) | `full_vt` sign-off |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 groups passed, 5 not applicable | `full_vt` sign-off |

## What is closed and what is open

Closed: the full-size RTL passes all twelve testbench runs, coverage and
the mutant bars are met, and the second review's cases S1 to S6 each have a
directed test seen to fail on a planted fault. The protocol models pass
(`make model`). Run `full_vt` took the RTL from an empty build folder
through the ECO and threshold-swap stages to a routed layout free of
violations and GDS, and `signoff run` signed it off: SIGNOFF PASS in both
modes, with setup +4.9 ps at SS and hold +3.4 ps at FF, DRC and LVS with
the M8 mesh over the macros, IR drop under 3% on both supplies, clock and
signal slew, port skew, routing, grid, power, crossings and equivalence.
Clock insertion (389.6 ps), SLVT share, spares, scan shift and the X-check
pass.

Open (each in `signoff/pending` with its figure; the project's own
checks):
- Clock skew 58.5 ps against the plan's 40 ps; run `full`'s worst setup
  path, in the pick loop, launched 68.5 ps after it captured.
- Utilization 54.45% against 52 +- 1%: gate copies and hold buffers grew
  the cell area to 13,892 um2. 52% needs a die of 200.48 x 287.43 um.
- The pick loop keeps a few picoseconds (the worst setup slack is +4.9 ps),
  not the 150 ps that the B0 mux needs,
  and the trial B0 netlist misses by 80.6 ps in the loop and 216.1 ps at
  the released-ring select, with 34 of the 30 spare gates (review item
  R11, run `chain`).
- The cell count is 86,956 placed cells against about 48,000.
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
