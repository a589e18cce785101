# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_base.png" width="260" alt="dma_translator final layout of run base, RINGS = 48">

## Targets and results

Testbench, coverage, mutant and sign-off figures come from the full
`signoff run` of commit 1c56011 on the final layout of run `base`
(`runs/signoff_base.rst`, `runs/signoff.csv`). That layout has the RTL of
6fe98af, which is the RTL of this commit; its flow scripts are those of
1c56011, and the flow changes after it (scan reorder, spare supplies,
supply stacks, ECO without rebuffering) have not run in the flow yet.
Synthesis and placement figures come from runs `synth_c6fe` and
`place_c6fe`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload` |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 7 | testbench `+test=workload` |
| cell count | about 48,000 | 66,864 after synthesis, 98,734 in the final layout | `synth_c6fe`, `base` |
| placed setup WNS at SS | no worse than -62 ps (5% of 1.25 ns) | -3.3 ps; -5.3 ps with the scripts of dc5eb7d | `place_c6fe`, `place_base` |
| setup at SS, hold at FF, extracted | 0 ps | -32.6 ps (362 endpoints), -9.3 ps (41 scan inputs) | `base` sign-off |
| clock slew, signal slew | locked limits | 112.4 ps on 167 clock pins (TT), 121 pins over 0.32 ns (SS) | `base` sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 500.6 ps and 147.4 ps | `base` own checks |
| pick loop slack kept for B0 | 150 ps | 10.2 ps after global routing; -97.3 ps with the trial B0 mux | `b0_trial_grt` |
| utilization of the L core | 52% | 61.56% | `base` own checks |
| SLVT share of cells | at most 28% | 9.06% | `base` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.30%, 26.2 um | `base` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `base` own checks |
| coverage | 90% of lines and branches | passed | `base` sign-off |
| mutants | 26 of 30, 14 of 20 in control | passed, 3 survivors listed | `base` sign-off |
| detailed routing | no violation | 0 after 7 rounds | `base` |
| grid, IR drop, DRC, LVS | locked limits | fail: spare supplies on no net, VDD-VSS short in the supply stacks, 5 DRC rules in the M8/V8 arrays | `base` sign-off |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL; every failure listed in `signoff/pending` | `base` sign-off |

## What is closed and what is open

Closed: the full-size RTL passes all twelve testbench runs, coverage and
the mutant bars are met, and the second review's cases S1 to S6 each have a
directed test seen to fail on a planted fault. The protocol models pass
(`make model`). The first full pass reached a final layout and GDS on the
designed L floorplan (macros mirrored only, supplies on M8 and M9, scan
chains, spare clusters), with detailed routing free of violations, and the
full sign-off ran in both modes: lock, size, placement, structure,
crossings, equivalence, gate-level simulation, power, macros and 11 other
groups passed.

Open (each in `signoff/pending` with its figure):
- The design is not signed off: setup -32.6 ps and hold -9.3 ps, clock and
  signal slew, spare supply pins on no net (grid, IR), a VDD-VSS short in
  the supply via stacks (LVS, routing) and DRC markers in the M8 and V8
  supply arrays. The ECO stage stopped (RSZ-0074). Fixes for the spare
  supplies, the shorted stacks and the ECO are in the flow but have not run.
- RTL freeze is not declared. The pick loop keeps 10.2 ps, not 150 ps, so
  the trial B0 netlist misses by 97.3 ps (review item R11); a restructured
  pick loop gained 35 ps at synthesis and has not been placed.
- The cell count is 98,734 against about 48,000; the scan reorder, which
  cut hold buffers from 9,175 to 1,884 on the base clock tree, has not run
  in the flow.
- Clock insertion (500.6 ps) and skew (147.4 ps) miss the plan; the trunk
  is not held to M6 and M7.
- Utilization is 61.56%; 52% needs a die of about 196 x 280 um.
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
