# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_hooks.png" width="260" alt="dma_translator final layout of run hooks, die 200.48 x 287.43 um">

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

Figures come from run `hooks` (`runs/hooks.rst`): `make signoff
NUM_CORES=8` in a new clone of 338d7a1 with an empty build folder, on the
52% outline (die 200.48 x 287.43 um), whose flow and RTL are those of
58b9341. Revision B0 was then built by `make b0` on the run's final
database and judged by `signoff run signoff/dma_translator_b0.toml`.
Since then the die is one row taller, 200.48 x 287.70 um (7d05807), so
that the north row of VSS bumps lies over the block (`runs/ir_outline.rst`).
Run `release` (`runs/release.rst`) takes that commit from an empty build
folder through the flow, both revisions and both sign-offs. It routed with
no violation and closed setup by threshold swaps (+3.18 ps at the flow's
extraction), but left hold at -10.11 ps, which the threshold-swap stage
could not read without stopping (its hold pass is gone since eadd563). Its
ECO stage and sign-offs had not ended at this commit, so no figure below
comes from it.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload`, `hooks` sign-off |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 8, one probe whose pick met a cycle withheld for a waiting fill (7 without) | testbench `+test=workload`, `hooks` sign-off |
| cell count | about 48,000 (estimate) | 70,654 in the synthesis netlist, 87,180 placed cells (sign-off counts); the corrected plan is about 72,600 synthesized cells (`doc/specification.rst`, Sizes and margins) | `hooks` |
| setup at SS, hold at FF, extracted | 0 ps | +2.4 ps, +2.3 ps, after 411 threshold swaps and no wire moved (routed: -47.98 ps) | `hooks` sign-off |
| clock slew, signal slew | locked limits | no pin over (clock 20.8 ps, signal 0.3177 ns) | `hooks` sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 382.2 ps and 67.0 ps (listed) | `hooks` own checks |
| utilization of the L core | 52 +- 1% | 52.17% | `hooks` own checks |
| SLVT share of cells | at most 28% | 11.27% | `hooks` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.04%, 26.6 um | `hooks` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `hooks` own checks |
| reset X-check (four-state) | no unknown control output | passed | `hooks` own checks |
| coverage | 90% of lines and branches | 99.7% and 99.2% | `hooks` sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20, 3 survivors listed | `hooks` sign-off |
| detailed routing | no violation | 0 | `hooks` |
| grid, LVS, routing, DRC, equivalence, crossings | locked limits | passed | `hooks` sign-off |
| IR drop | 3% | 2.25% (VDD), 3.20% (VSS, listed); 2.29% on VSS in a floorplan trial of the taller die, an estimate | `hooks` sign-off; `runs/ir_outline.rst` |
| power | | 141.5 mW, of which 119.4 mW in the macros (the locked macro figures added to the models' own, listed) | `hooks` sign-off |
| A0 sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 groups passed, ir failed, and record failed on the moved figures, which `runs/signoff.csv` now holds (renewed by `--record` from this run) | `hooks` sign-off |
| B0 from spares | at most 30 gates and 8 flops | 7 gates (4 of them repeating the event) and 1 flop; the router's own check clean, 2 corner-spacing markers on M2 at the sign-off | `make b0` on `hooks`, scripts of 34e6164 |
| trial B0 on the final A0 | setup at SS and hold at FF met, 30 gates, 8 flops | 3 gates and 1 flop; +2.4 ps and +2.3 ps overall, pick loop through the hooks +38.0 ps; trial netlist passes the B0 bench's priority, sticky and random tests | `make b0_trial`, `make b0_trial_simulation` on `hooks` |
| B0 GDS XOR against A0 | empty outside metal and via | differences on M1 to M7 and V1 to V6 only, for the B0 of 3 gates (not run on the B0 of 7 gates) | `make b0_xor` on `hooks` |
| B0 sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 groups passed (electrical now among them, event chain worst 0.173 ns); routing failed on 2 corner-spacing markers, ir on A0's VSS drop, record on no B0 row | `hooks` B0 sign-off, scripts of 34e6164 |
| hand-off views | LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF, SDC | built for A0 of `hooks` (914 signal pins in LEF and Liberty); not committed, since the outline has changed | `make handoff` on `hooks` |

## What is closed and what is open

Closed: the RTL with the ECO hooks passes the testbench, coverage and the
mutant bars, and the B0 RTL (`eco/b0.patch`) passes the testbench with the
directed tests of the priority pick and the sticky bit, each seen to fail
on a planted fault. The release rule (H1) is asserted inside the scheduler
on both revisions and seen to fail without it. The hooks survive synthesis
and every flow step by name, and the floorplan check holds them and fails
with one removed (H2). Run `hooks` took the new RTL on the 52% outline
from an empty build folder to a routed layout free of violations and GDS:
setup, hold, slew, DRC, LVS, routing, grid, power, crossings and
equivalence pass, with utilization 52.17%, clock insertion 382.2 ps,
SLVT share, spares, scan shift and the X-check. The routed database closed
by threshold swaps alone, so the ECO stage routed no net again. B0 was built
on the final A0 database from spare cells with only the changed nets routed,
its frozen check (placement, base layers, clock tree, pins, outline) and
equivalence passed, and its GDS differs from A0's on metal and via layers
only. The trial B0 fits and times on the final A0 database and stops on a
timing miss (`tests/b0_trial_fails.sh`). The pick loop closes with the hook
muxes without a balanced clock group (H3). The eighth cycle of hit latency is
a pick withheld for a waiting fill, on the RTL before the hooks as well.

Open (each in `signoff/pending` with its figure):
- A0 is not signed off: static IR drop on VSS was 3.20% in run `hooks`.
  The taller die of 7d05807 is the fix, measured so far only by a
  floorplan trial; run `release` is to show it at the sign-off.
- The locked macro power figures are added by the sign-off to the macro
  models' own power, so the drop and power checks charge the macros
  119.4 mW against the requirement's 56 mW; the grid is sized for the
  larger figure.
- B0 is not signed off: on run `hooks` two corner-spacing markers on M2
  remain where new wires meet held ones at pin access points, its VSS drop
  is A0's, and it has no row in `runs/signoff.csv`.
- Clock skew 67.0 ps against the plan's 40 ps, after four attempts on the
  tree scripts (`runs/clock_paths.rst`).
- In run `release` a spare flop cluster on a late branch set the clock
  balance target, so every register arrives about 37 ps later than in run
  `hooks`; leaving spare flops out of the target changes the tree stage and
  is not made (`runs/release.rst`).
- The threshold-swap stage has no hold pass (OpenROAD stops reading a hold
  path's points after the setup swaps), so a hold miss on the routed
  database costs the ECO stage's full routing.
- Three mutant survivors have no test that can catch them.
- The hand-off views of the current outline are not built and not
  committed, no `[[rebuilt]]` entry is listed, and release 1.0 is not
  marked.
- The ECO stage routes every net again when it must resize; routing only
  the touched nets with the others held stopped on gcd (DRT-0206), while
  B0's own held-wire routing (`eco/b0_hold.tcl`) converged.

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
| `make signoff` | the release: the whole flow, A0's hand-off views, `signoff run signoff/dma_translator.toml` and the own checks (`scripts/own_checks.sh`), then B0 (`make b0`), its views, `signoff run signoff/dma_translator_b0.toml` and its own checks, the B0 trial and its simulation, the GDS XOR and the spare-cell map |
| `make own_checks`, `make layout_checks_fails` | the own checks alone, and each layout check seen to fail |
| `make b0_rtl`, `make function_b0` | revision B0's RTL (`eco/b0.patch` on a copy of `rtl/` in `build/b0/rtl`), and its design and bench checks (`signoff/dma_translator_b0.toml`) |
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
