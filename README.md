# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_release.png" width="260" alt="dma_translator final layout of run release, die 200.48 x 287.70 um">

The RTL was frozen at fdc67e6 (that of 6fe98af, with RINGS = 48 as its
default). Two changes have come since, each with its reason from a report:
the pick loop's pointer is held as a mask of the rings after the last pick
(d57ffbc), since run `freeze` missed setup in the pick loop by 41.1 ps and
its trial B0 netlist by 89.3 ps (review item R11); and the ECO hooks of
revision B0 with the release rule (338d7a1), since the trial B0 of run
`chain` needed 34 of the 30 spare gates and missed by 80.6 ps in the loop
and 216.1 ps at the released-ring select (review items R11, H1 and H2).
Later RTL changes need a reason from a report, a review finding or a
failing test.

## Targets and results

Figures come from run `release` (`runs/release.rst`): the whole flow from
an empty build folder in a new clone, on the die of 200.48 x 287.70 um. Its
A0 stages were built from f72a9a3, whose flow and RTL are unchanged at the
commit of this README. The steps of `make signoff` after A0's final stage
ran as separate chains: A0's views, sign-off and own checks in that clone;
B0's stage with the scripts of b716abb, its views, sign-off and own checks
in a second clone on a copy of A0's results and stamps; and the synthesized
B0 RTL (`make b0_synth`, 4d47ad3) in a third. Each sign-off ran with
`--record`, with the hand-off views of its revision in `views/` as they are
committed.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload`, `release` A0 sign-off |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 8, one probe whose pick met a cycle withheld for a waiting fill (7 without) | testbench `+test=workload`, `release` A0 sign-off |
| cell count | about 48,000 (estimate) | 70,654 in the synthesis netlist, 87,862 placed cells (sign-off counts); the corrected plan is about 72,600 synthesized cells (`doc/specification.rst`, Sizes and margins) | `release` |
| setup at SS, hold at FF, extracted | 0 ps | +7.11 ps, +4.52 ps, after 443 threshold swaps and an ECO stage that resized 444 cells, put in 50 hold buffers and routed every net again (routed: -55.26 ps, -10.11 ps) | `release` A0 sign-off |
| clock slew, signal slew | locked limits | no pin over (clock 27.5 ps, signal 0.2808 ns) | `release` A0 sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 432.8 ps and 73.1 ps (both listed) | `release` own checks |
| utilization of the L core | 52 +- 1% | 52.31% | `release` own checks |
| SLVT share of cells | at most 28% | 11.76% | `release` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.02%, 26.6 um | `release` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `release` own checks |
| reset X-check (four-state) | no unknown control output | passed | `release` own checks |
| coverage | 90% of lines and branches | 99.7% and 99.2% | `release` A0 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20, 3 survivors listed | `release` A0 sign-off |
| detailed routing | no violation | 0 | `release` |
| grid, LVS, routing, DRC, equivalence, crossings | locked limits | passed | `release` A0 sign-off |
| IR drop | 3% | 2.28% (VDD), 2.40% (VSS) | `release` A0 sign-off |
| power | | 142.4 mW, of which 119.4 mW in the macros (the locked macro figures added to the models' own, listed) | `release` A0 sign-off |
| A0 sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 groups passed, none failed | `release` A0 sign-off |
| hand-off views | LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF, SDC | built for A0 (914 signal pins in LEF and Liberty, 0 messages on read-back); LEF and Liberty committed in `views/a0`, equal to the rebuilt ones | `make handoff`, `release` A0 sign-off |
| B0 from spares | at most 30 gates and 8 flops | 7 gates (4 of them repeating the event) and 1 flop; 16 rule markers after the first route, 0 after four repair rounds, which routed 25 held nets again with their connections unchanged | `make b0` on `release`, scripts of b716abb |
| B0 sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups passed: setup +6.90 ps, hold +4.57 ps, drop 2.40% on VSS and 2.28% on VDD, frozen placement, base layers, clock tree, pins and outline unchanged, no cell added, moved or resized, equivalence to the B0 RTL proved | `release` B0 sign-off |
| B0 own checks | as A0's | utilization 52.31%, SLVT 11.76%, spares 2.02% and 26.6 um, scan shift 8 of 8 chains with A0's chain order, X-check passed; clock insertion 432.9 ps and skew 73.1 ps (listed, as A0's) | `release` B0 own checks |
| B0 GDS XOR against A0 | empty outside metal and via | passed: 47 layers compared, differences on M1 to M7 and V1 to V6 only | `make b0_xor` on `release` |
| trial B0 on the final A0 | setup at SS and hold at FF met, 30 gates, 8 flops | stopped at the slow corner on -0.1 ps at an A0 path that no changed net touches (A0 reads -0.1 ps in the same session, +7.11 ps at the sign-off; listed); pick loop through the hooks +32.9 ps, priority select +222.8 ps, sticky flop +250.1 ps; 7 gates and 1 flop; the trial netlist passes the B0 bench's priority, sticky and random tests | `make b0_trial`, `make b0_trial_simulation` on `release` |
| B0 hand-off views | as A0's | built (914 signal pins, 0 messages on read-back); LEF and Liberty committed in `views/b0`, equal to the rebuilt ones | `make handoff FLOW_VARIANT=b0`, `release` B0 sign-off |
| spare-cell map | every spare cell, its use in B0, a picture | 2,409 cells in 52 clusters (1,570 gates, 316 flops, 523 ties), each with its type, place, cluster, clock leaf and scan position for flops, and use in B0: 8 used (`runs/spare_map_release.png`) | `make spare_map` on `release` |

## What is closed and what is open

Both revisions pass the sign-off in run `release`: A0 with SIGNOFF PASS
(29 groups), and B0, built by `make b0` from 7 spare gates and 1 spare
flop on A0's final database, with SIGNOFF PASS (30 groups). The design is still
not signed off in the requirements' sense, for two reasons. The two
verdicts come from the steps of `make signoff` run as separate chains in
three clones of the same flow (A0's stages, the B0 stage with the scripts
of b716abb on a copy of A0's results, and `make b0_synth`), not from one
uninterrupted `make signoff` at one commit. And three of the project's own
checks miss: clock insertion and skew, and the B0 trial.

Release 1.0 is commit 82ca226 (section Release 1.0).

Closed: the RTL with the ECO hooks passes the testbench, coverage and the
mutant bars, and the B0 RTL (`eco/b0.patch`) passes the testbench with the
directed tests of the priority pick and the sticky bit, each seen to fail
on a planted fault. The release rule (H1) is asserted inside the scheduler
on both revisions. The hooks survive synthesis and every flow step by name
(H2). On the 287.70 um die the static drop is 2.40% on VSS, where run
`hooks` failed at 3.20%. The ECO stage mended the routed database's hold
misses and routed every net again with 0 violations. B0 changes only
metal and via layers, keeps A0's placement, clock tree and pins, and its
equivalence to the changed RTL holds. The hand-off views of both revisions
are committed and compared by the sign-off's `rebuilt` check. The pick loop
closes with the hook muxes without a balanced clock group (H3).

Open (each in `signoff/pending` with its figure):
- Clock insertion 432.8 ps and skew 73.1 ps at SS against the plan's 400
  and 40 ps. The tree builder's latest branch came out 44 ps later than in
  run `hooks`; the spare flops do not set the balance target (a trial of
  the tree stage showed the same target without them). Skew has missed in
  five runs, insertion in this one.
- The B0 trial stops on -0.1 ps at an A0 path that no changed net touches,
  which the trial's own timing session reads 7.2 ps worse than the
  sign-off; the cause was not traced.
- The locked macro power figures are added by the sign-off to the macro
  models' own power, so the drop and power checks charge the macros
  119.4 mW against the requirement's 56 mW; the grid is sized for the
  larger figure.
- Three mutant survivors have no test that can catch them.
- `make signoff` has not been run end to end at this commit. It now builds
  the B0 netlist (`make b0_synth`) and gives B0's own checks A0's scan chain
  order, both of which the chains of run `release` lacked at first.
- The threshold-swap stage has no hold pass (OpenROAD stops reading a hold
  path's points after the setup swaps), so a hold miss on the routed
  database costs the ECO stage's full routing, and the ECO stage routes
  every net again, since routing only the touched nets with the others
  held stopped on gcd (DRT-0206).
- B0's repair rounds route held nets next to a changed net again (25 in
  run `release`), since the router keeps no corner spacing to held wires.

## Release 1.0

Release 1.0 is commit 82ca226. Its RTL, flow, ECO scripts and sign-off
configurations built the results above, and its `views/a0` and `views/b0`
hold the LEF and Liberty views that both sign-offs compared with the views
rebuilt from the final databases. It is released with the open items listed
above, so it is not signed off in the requirements' sense: a `make signoff`
from a clean checkout of this commit has not been run in one piece, and
clock insertion, clock skew and the B0 trial miss.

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
| `make vtswap` | threshold swaps on the routed database (`flow/vt_swap.tcl`): cells on paths that miss setup at the flow's extraction go to their SLVT twin of the same footprint, and drivers of pins over the slew limit too, so no wire moves; hold misses are left to the ECO stage; it writes `5_4_vt.odb` |
| `make eco` | the ECO stage on the threshold swaps' database (`flow/eco.tcl`): passed on unchanged when it meets setup and hold, else resized at the flow's extraction and every net routed again from the guides; it writes `5_5_eco.odb`, from which the final stage is built |
| `make signoff` | the release: the whole flow, A0's hand-off views, `signoff run signoff/dma_translator.toml` and the own checks (`scripts/own_checks.sh`), then B0 (`make b0`), its views, the synthesized B0 RTL (`make b0_synth`), `signoff run signoff/dma_translator_b0.toml` and its own checks, the B0 trial and its simulation, the GDS XOR and the spare-cell map |
| `make own_checks`, `make layout_checks_fails` | the own checks alone, and each layout check seen to fail |
| `make b0_rtl`, `make b0_synth`, `make function_b0` | revision B0's RTL (`eco/b0.patch` on a copy of `rtl/` in `build/b0/rtl`), its synthesis as variant b0 (the netlist that B0's sign-off proves the layout against), and its design and bench checks (`signoff/dma_translator_b0.toml`) |
| `make release_rule` | the release rule of design review item H1 asserted inside the scheduler, on both revisions (`tests/release_rule.sh`) |
| `make b0_trial`, `make b0_trial_simulation` | the trial B0 netlist from spares, timed on the final A0 database, and simulated against the B0 RTL |
| `make b0` | revision B0 by metal-only ECO on A0's final database (`eco/b0.tcl`), then its final stage and GDS |
| `make b0_xor`, `make spare_map` | the GDS XOR of B0 against A0 (`scripts/gds_xor.py`), and the spare-cell map of both revisions with its picture |
| `make handoff` | the hand-off views of a revision (`FLOW_VARIANT=b0` for B0): GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode, in `build/handoff/` |

The test command, which `.ci/run` calls, is `make -j 2 ci NUM_CORES=7`.
`make signoff ECO=vt` builds the final stage from the threshold swaps without the ECO stage, `ECO=0` from the routing stage.

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table) and `doc/integration.rst` (chip integration). Run records are in `runs/`.
