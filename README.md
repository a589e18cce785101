# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_repair.png" width="260" alt="dma_translator final layout of run repair, die 187.60 x 287.70 um">

The RTL was frozen at fdc67e6 (that of 6fe98af, with RINGS = 48 as its
default). Three changes have come since, each with its reason from a report
or a failing test: the pick loop's pointer is held as a mask of the rings
after the last pick (d57ffbc), since run `freeze` missed setup in the pick
loop by 41.1 ps and its trial B0 netlist by 89.3 ps (review item R11); the
ECO hooks of revision B0 with the release rule (338d7a1), since the trial
B0 of run `chain` needed 34 of the 30 spare gates and missed by 80.6 ps in
the loop and 216.1 ps at the released-ring select (review items R11, H1 and
H2); and three repairs of rules of the interface document (b9331a3), each
with a test that fails on the RTL before it (`+test=held_context`,
`+test=sweep_access`, `+test=reset_edge`, `runs/repair.rst`): a request's
slot-context word is read on the edge that accepts it, a slot-context
access waits for the clearing sweep and is dropped with its request, and
the core reset is asserted through two more `clk` flops so that every ready
and valid output changes on clock edges only. Later RTL changes need a
reason from a report, a review finding or a failing test.

## Targets and results

Figures come from run `repair` (`runs/repair.rst`), A0 and B0 laid out
again from the mended RTL on the clock tree rebuilt for its load after
release 1.1 (`runs/tree.rst`) and the 187.60 x 287.70 um outline
(`runs/outline_tree.rst`). `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran at
cd068ca in a clone whose build folder held the stages of two earlier
pieces of the same run: synthesis to placement built at 93469a4 and the
tree stage to detailed routing at b516d91, from inputs equal in content to
cd068ca's, so the stages were kept by their content hash. Its A0 sign-off
wrote `runs/signoff.csv` and failed only `rebuilt`, since `views/a0` still
held release 1.1's views, and its B0 sign-off was killed for memory beside
the next step. With this run's views copied into `views/a0` and
`views/b0`, as committed, A0's sign-off was run again without `--record`
and B0's with it, in the same clone; no input of either differs from the
current commit's but `signoff/pending` and the documents.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload`, `repair` A0 sign-off |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 8, one probe whose pick met a cycle withheld for a waiting fill (7 without) | testbench `+test=workload`, `repair` A0 sign-off |
| cell count | about 48,000 (estimate) | 72,684 in the synthesis netlist, 91,321 in the final layout; the corrected plan is about 72,600 synthesized cells (`doc/specification.rst`, Sizes and margins) | `repair` |
| setup at SS, hold at FF, extracted | 0 ps | +3.53 ps, +2.96 ps, after 370 threshold swaps (11 of them slower twins for hold, a launching flop among them) and no ECO stage (routed: -29.90 ps, -7.16 ps) | `repair` A0 sign-off |
| clock slew, signal slew | locked limits | no pin over (clock 41.3 ps at TT, signal 0.284 ns) | `repair` A0 sign-off |
| port skew | locked limits | 27.1 ps at SS for `clk` (limit 62.5 ps) | `repair` A0 sign-off |
| clock insertion and skew at SS, pick-loop group skew | under 300 ps, 40 ps and 20 ps (plan) | 338.3 ps, 85.9 ps and 21.4 ps, listed | `repair` own checks |
| utilization of the L core | 52 +- 1% | 51.54% | `repair` own checks |
| SLVT share of cells | at most 28% | 15.30% | `repair` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.69%, 25.9 um | `repair` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `repair` own checks |
| reset X-check (four-state) | no unknown control output | passed | `repair` own checks |
| coverage | 90% of lines and branches | 99.7% and 99.2% | `repair` A0 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20, 3 survivors listed | `repair` A0 sign-off |
| detailed routing | no violation | 0 | `repair` |
| grid, LVS, routing, DRC, equivalence, crossings, gate-level simulation | locked limits | passed | `repair` A0 sign-off |
| IR drop | 3% | 2.85% (VDD), 2.13% (VSS) | `repair` A0 sign-off |
| power | | 140.0 mW, of which 119.4 mW in the macros (the locked macro figures added to the models' own, listed) and 12.6 mW in the clock network | `repair` A0 sign-off |
| A0 sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 groups passed, none failed (the second run, with this run's views committed) | `repair` A0 sign-off |
| hand-off views | LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF, SDC | built for A0; LEF and Liberty committed in `views/a0`, equal to the rebuilt ones | `make handoff`, `repair` A0 sign-off |
| B0 from spares | at most 30 gates and 8 flops | 7 gates (4 of them repeating the event) and 1 flop; 3 corner-spacing markers after the first route, 0 after two repair rounds | `make b0` on `repair` |
| B0 sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 groups passed: setup +3.53 ps, hold +2.96 ps, drop 2.85% on VDD and 2.13% on VSS, frozen placement, base layers, clock tree, pins and outline unchanged, equivalence to the B0 RTL proved for 14,098 registers (run with `--record`, the views committed) | `repair` B0 sign-off |
| B0 own checks | as A0's | utilization 51.54%, SLVT 15.30%, spares 2.69% and 25.9 um, scan shift 8 of 8 chains with A0's chain order, X-check passed; clock insertion, skew and group skew as A0's (listed) | `repair` B0 own checks |
| B0 GDS XOR against A0 | empty outside metal and via | passed: 47 layers compared, differences on M1 to M7 and V1 to V6 only | `make b0_xor` on `repair` |
| trial B0 on the final A0 | setup at SS and hold at FF met, 30 gates, 8 flops | passed with 7 gates and 1 flop: worst setup +3.5 ps and hold +3.0 ps (A0's own paths, as at the sign-off); pick loop through the hooks +28.2 ps (A0 +28.5 ps), priority select +248.6 ps, sticky flop +165.3 ps, hook paths' hold at least +30.2 ps; the trial netlist passes the B0 bench's priority, sticky and random tests | `make b0_trial`, `make b0_trial_simulation` on `repair` |
| B0 hand-off views | as A0's | built; LEF and Liberty committed in `views/b0`, equal to the rebuilt ones | `make handoff FLOW_VARIANT=b0`, `repair` B0 sign-off |
| spare-cell map | every spare cell, its use in B0, a picture | 2,713 cells in 51 clusters, each with its type, place, cluster, clock leaf and scan position for flops, and use in B0: 8 used | `make spare_map` on `repair` |

## What is closed and what is open

The figures above are of the current commit's design: the mended RTL, the
rebuilt clock tree and the 187.60 um outline, laid out in run `repair`. A0
passes the sign-off at the requirements' targets with SIGNOFF PASS (30 groups). B0, built by `make b0` from 7 spare gates and 1 spare flop on
A0's final database, passes with SIGNOFF PASS (30 groups). The run resumed its own earlier pieces by
content hash, so no single `make signoff` from an empty build folder has
built this design; run `rehearsal` showed that one takes about 3 h 36 min
on the rebuilt tree. No release has been cut from it.

Closed: the three RTL repairs, each with a test that fails on the RTL
before it, for A0 and B0, and the reference model judges every request's
slot word at acceptance. The RTL passes the testbench, coverage, the mutant
bars and gate-level simulation; the B0 RTL (`eco/b0.patch`, brought up to
the mended RTL) passes the testbench with the priority and sticky tests,
and the release rule (H1) is asserted inside the scheduler on both
revisions. The tree builder's lost sink is connected after the tree
(`flow/clock_orphans.tcl`), and the threshold swaps' hold pass slows a
launching flop where the path's gates are already RVT, so setup and hold
close after routing without the ECO stage, which has left the build. The
static drop is 2.85% on VDD at the 187.60 um outline. B0 changes only
metal and via layers, keeps A0's placement, clock tree and pins, and its
equivalence to the B0 RTL holds; its corner-spacing markers were cleared by
two repair rounds. The hand-off views of both revisions are committed and
compared by the sign-off's `rebuilt` check.

Open (each in `signoff/pending` with its figure):
- The plan's clock targets at SS, at the flow's extraction: insertion
  338.3 ps against 300 ps, skew 85.9 ps against 40 ps (latest sink a
  tracker entry register behind a gate copy, earliest a spare flop), and
  the pick loop's group 21.4 ps against 20 ps. The rehearsal on the
  184.72 um outline read 281.5, 54.4 and 21.2 ps.
- The locked macro power figures are added by the sign-off to the macro
  models' own power, so the drop and power checks charge the macros
  119.4 mW against the requirement's 56 mW; the grid is sized for the
  larger figure.
- Three mutant survivors have no test that can catch them.
- No release since 1.1, and the design has not been built by one `make
  signoff` from an empty build folder.
- Open without a pending row: the global route's estimate puts every clock
  arrival 20 to 41 ps late against the routed extraction, and the flow
  keeps its 10 ps hold margin without a calibration; and B0's repair rounds
  route held nets next to a changed net again, since the router keeps no
  corner spacing to held wires.

## Releases

Release 1.1 is commit 5eaa7b9, from run `clock_vt` (`runs/clock_vt.rst`).
Its RTL, flow, ECO scripts and sign-off configurations built that run's
results in one `make signoff`, which resumed from run `release`'s stages,
and its `views/a0` and `views/b0` hold the LEF and Liberty views that both
sign-offs compared with the views rebuilt from the final databases. Both
revisions were signed off (SIGNOFF PASS) at the requirements' targets, and
the specification's clock skew target missed. Its RTL is that before the
repairs of b9331a3, so it carries the three faults that they mend.

Release 1.0 was commit 82ca226, from run `release`, with clock insertion,
clock skew and the B0 trial missing, and its sign-offs run as separate
chains in three clones. Release 1.1 replaces it.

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
| `make vtswap` | threshold swaps on the routed database (`flow/vt_swap.tcl`): cells on paths that miss setup at the flow's extraction go to their SLVT twin of the same footprint, drivers of pins over the slew limit too, and cells on paths that miss hold, the launching flop included, to a slower twin, a swap being taken back when it costs setup or slew; no wire moves; it writes `5_4_vt.odb`, from which the final stage is built, and the routed hold and clock-arrival table for `scripts/hold_drift.py` |
| `make signoff` | the release as make dependencies: the whole flow with B0's synthesis beside its stages up to global routing, then three pairs by peak memory, each after the one before: `make b0` with A0's hand-off views and own checks, A0's sign-off (`signoff run signoff/dma_translator.toml`) with B0's views and own checks, and B0's sign-off with the B0 trial and its simulation, the GDS XOR and the spare-cell map; every step's threads are pinned in the Makefile, every step runs when another fails, and the wall time and peak memory of each go to `build/logs/steps.tsv` and the table `build/logs/steps.rst` (`scripts/stage_table.py`) |
| `make own_checks`, `make layout_checks_fails` | the own checks alone, and each layout check seen to fail |
| `make vt_swap_hold_test`, `make signoff_schedule` | the threshold swaps' hold pass mending a hold miss planted in a copy of the final database, and seen to fail with the pass off; `make signoff`'s order, pairs and failure handling, run with stubs in seconds |
| `make b0_rtl`, `make b0_synth`, `make function_b0` | revision B0's RTL (`eco/b0.patch` on a copy of `rtl/` in `build/b0/rtl`), its synthesis as variant b0 (the netlist that B0's sign-off proves the layout against), and its design and bench checks (`signoff/dma_translator_b0.toml`) |
| `make release_rule` | the release rule of design review item H1 asserted inside the scheduler, on both revisions (`tests/release_rule.sh`) |
| `make b0_trial`, `make b0_trial_simulation` | the trial B0 netlist from spares, timed on the final A0 database, and simulated against the B0 RTL |
| `make b0` | revision B0 by metal-only ECO on A0's final database (`eco/b0.tcl`), then its final stage and GDS |
| `make b0_xor`, `make spare_map` | the GDS XOR of B0 against A0 (`scripts/gds_xor.py`), and the spare-cell map of both revisions with its picture |
| `make handoff` | the hand-off views of a revision (`FLOW_VARIANT=b0` for B0): GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode, in `build/handoff/` |

The test command, which `.ci/run` calls, is `make -j 2 ci NUM_CORES=7`.
`make signoff ECO=0` builds the final stage from the routing stage; the default, `ECO=vt`, from the threshold swaps.

`flow/eco.tcl`, the ECO stage that resized cells on the routed database and
routed every net again (about 80 minutes), is no longer part of the build,
since the threshold swaps close setup and hold on the current layout. It
stays in the tree, and at 5eaa7b9 (release 1.1) `make signoff ECO=1` runs
it; release 1.1's final database came from it, built in run `release`.

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table) and `doc/integration.rst` (chip integration). Run records are in `runs/`.
