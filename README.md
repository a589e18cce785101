# dma_translator

The dma_translator is the DMA address translation engine of a server I/O die.
It sits between four xHCI host controllers, whose device slots are assigned to
guests, and the AXI4 fabric. Requests are queued per transfer ring, one ring
is picked per cycle, and each guest page is translated through an 8-way cache
of 2,048 pages before the request leaves on AXI4 AR or AW. A miss goes to the
IOMMU, and only the ring that missed waits. The block is flat, on ASAP7, at
800 MHz at the SS corner, with 24 SRAM macros on an L-shaped outline.

<img src="runs/final_release.png" width="260" alt="dma_translator final layout of run release, die 200.48 x 287.70 um; run clock_vt changed only the clock cells' threshold, so its layout is the same">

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

Figures come from run `clock_vt` (`runs/clock_vt.rst`): `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record` at 5eaa7b9, from start to end, in a
clone whose build folder was a copy of run `release`'s. A0's flow stages
from synthesis to the ECO stage were kept by their content hash; they were
built from an empty build folder in run `release` (`runs/release.rst`) at
f72a9a3, and no file that they read has changed since. The clock-tree
threshold swap, the final stage, B0, the hand-off views of both revisions
and the synthesized B0 RTL were made in the same clone before that `make
signoff`, from the same inputs, and it kept them by their stamps; it ran
both sign-offs with `--record`, the own checks of both revisions, the B0
trial and its simulation, the GDS XOR and the spare-cell map. These are the
figures of release 1.1. The flow at the current commit builds a different
clock tree on a narrower outline, and its first figures are in the next
section.

| Target | Goal | Measured | Run |
|---|---|---|---|
| hit throughput (`FIGURE hit_throughput`) | 1.0 request per cycle | 1.0 | testbench `+test=workload`, `clock_vt` A0 sign-off |
| hit latency (`FIGURE hit_latency_cycles`) | at most 9 cycles | 8, one probe whose pick met a cycle withheld for a waiting fill (7 without) | testbench `+test=workload`, `clock_vt` A0 sign-off |
| cell count | about 48,000 (estimate) | 70,654 in the synthesis netlist, 87,862 placed cells (sign-off counts); the corrected plan is about 72,600 synthesized cells (`doc/specification.rst`, Sizes and margins) | `clock_vt` |
| setup at SS, hold at FF, extracted | 0 ps | +17.07 ps, +5.62 ps, after 443 threshold swaps, an ECO stage that resized 444 cells, put in 50 hold buffers and routed every net again, and 7,728 clock cells swapped to SLVT (routed: -55.26 ps, -10.11 ps) | `clock_vt` A0 sign-off |
| clock slew, signal slew | locked limits | no pin over (clock 24.8 ps, signal 0.281 ns) | `clock_vt` A0 sign-off |
| clock insertion and skew at SS | under 400 ps and 40 ps | 379.9 ps and 64.6 ps (skew listed) | `clock_vt` own checks |
| utilization of the L core | 52 +- 1% | 52.31% | `clock_vt` own checks |
| SLVT share of cells | at most 28% | 20.56% (11.76% before the clock cells) | `clock_vt` own checks |
| spare cells | at least 2% of cell area, 30 um reach | 2.02%, 26.6 um | `clock_vt` own checks |
| scan shift through every chain | 8 chains | 8 of 8 passed | `clock_vt` own checks |
| reset X-check (four-state) | no unknown control output | passed | `clock_vt` own checks |
| coverage | 90% of lines and branches | 99.7% and 99.2% | `clock_vt` A0 sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20, 3 survivors listed | `clock_vt` A0 sign-off |
| detailed routing | no violation | 0 | `release`, `clock_vt` A0 sign-off |
| grid, LVS, routing, DRC, equivalence, crossings | locked limits | passed | `clock_vt` A0 sign-off |
| IR drop | 3% | 2.30% (VDD), 2.42% (VSS) | `clock_vt` A0 sign-off |
| power | | 146.7 mW, of which 119.4 mW in the macros (the locked macro figures added to the models' own, listed) and 19.4 mW in the clock network | `clock_vt` A0 sign-off |
| A0 sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 groups passed, none failed | `clock_vt` A0 sign-off |
| hand-off views | LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF, SDC | built for A0 (914 signal pins in LEF and Liberty, 0 messages on read-back); LEF and Liberty committed in `views/a0`, equal to the rebuilt ones | `make handoff`, `clock_vt` A0 sign-off |
| B0 from spares | at most 30 gates and 8 flops | 7 gates (4 of them repeating the event) and 1 flop; 16 rule markers after the first route, 0 after four repair rounds, which routed 25 held nets again with their connections unchanged | `make b0` on `clock_vt` |
| B0 sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups passed: setup +15.34 ps, hold +5.62 ps, drop 2.42% on VSS and 2.30% on VDD, frozen placement, base layers, clock tree, pins and outline unchanged, no cell added, removed, moved or resized, equivalence to the B0 RTL proved for 13,869 registers | `clock_vt` B0 sign-off |
| B0 own checks | as A0's | utilization 52.31%, SLVT 20.56%, spares 2.02% and 26.6 um, clock insertion 379.9 ps, scan shift 8 of 8 chains with A0's chain order, X-check passed; clock skew 64.6 ps (listed, as A0's) | `clock_vt` B0 own checks |
| B0 GDS XOR against A0 | empty outside metal and via | passed: 47 layers compared, differences on M1 to M7 and V1 to V6 only | `make b0_xor` on `clock_vt` |
| trial B0 on the final A0 | setup at SS and hold at FF met, 30 gates, 8 flops | passed with 7 gates and 1 flop: worst setup +17.1 ps and hold +5.6 ps (A0's own paths, as at the sign-off); pick loop through the hooks +39.6 ps, priority select +226.9 ps, sticky flop +259.0 ps, hook paths' hold at least +25.0 ps; the trial netlist passes the B0 bench's priority, sticky and random tests | `make b0_trial`, `make b0_trial_simulation` on `clock_vt` |
| B0 hand-off views | as A0's | built (914 signal pins, 0 messages on read-back); LEF and Liberty committed in `views/b0`, equal to the rebuilt ones | `make handoff FLOW_VARIANT=b0`, `clock_vt` B0 sign-off |
| spare-cell map | every spare cell, its use in B0, a picture | 2,409 cells in 52 clusters (1,570 gates, 316 flops, 523 ties), each with its type, place, cluster, clock leaf and scan position for flops, and use in B0: 8 used (`runs/spare_map_release.png`, the same in run `clock_vt`) | `make spare_map` on `clock_vt` |

## After release 1.1: the clock tree rebuilt for its load

The tree builder now builds the two port nets alone, so each clock gate
drives its registers directly, sized from x2 to x5 for its load, instead of
heading a tree with a BUFx24 root; the tree is SLVT from the tree stage on,
and the clock-tree threshold swap after routing is gone (`runs/tree.rst`).
Hold and setup after routing are mended by threshold swaps alone, with a
hold pass, and the ECO stage that routes every net again is a fallback
(`ECO=1`). `make signoff` runs its steps as make dependencies with their
threads pinned and a table of wall time and peak memory.

Run `rehearsal` (`runs/rehearsal.rst`) ran `make signoff NUM_CORES=8` from
an empty build folder at 0ba9cbd on a 184.72 x 287.70 um outline, to its
end in 3 h 36 min. A0's
sign-off passed 27 groups and failed three: `ir` (4.14% on VDD at a north
cache macro), `rebuilt` (the committed views are release 1.1's) and
`record`; B0's failed the same and `routing` and `drc` on 4 corner-spacing
markers. Own checks are at the flow's extraction:

| Figure | Release 1.1 (run `clock_vt`) | Run `rehearsal` |
|---|---|---|
| A0 flow, synthesis to final stage | 5 h 40 min with the ECO stage (run `release`) | 2 h 05 min, 8 threads |
| clock insertion at SS (limit 300 ps) | 379.9 ps | 281.5 ps |
| clock skew at SS (limit 40 ps) | 64.6 ps | 54.4 ps |
| pick loop group skew (limit 20 ps) | not measured | 21.2 ps |
| clock cells | 7,728 | 3,163 and 144 dummy loads |
| hold buffers | 4,369 | 2,682 |
| clock network power (sign-off) | 19.4 mW | 12.14 mW |
| setup, hold after the threshold swaps | +3.18 ps, -10.11 ps, then the ECO stage | +2.06 ps, +2.59 ps, no ECO stage (sign-off: the same) |
| trial B0 | passed | passed: pick loop +23.1 ps, priority select +208.8 ps, sticky flop +206.3 ps |
| utilization of the L core | 52.31% | 52.00% |

At 184.72 um the north cache macros lose the VDD bump column at
x = 112.5 um to the notch and read 4.04% of drop in the floorplan trial, so
the outline is now 187.60 x 287.70 um (`runs/outline_tree.rst`), which read
2.75% there and whose L core stands at about 51.1%. No full build has run
at that outline yet.

<img src="runs/final_rehearsal.png" width="260" alt="final layout of run rehearsal, die 184.72 x 287.70 um">

## What is closed and what is open

Both revisions pass the sign-off at the requirements' targets in one `make
signoff` at 5eaa7b9 (run `clock_vt`): A0 with SIGNOFF PASS (29 groups),
and B0, built by `make b0` from 7 spare gates and 1 spare flop on A0's
final database, with SIGNOFF PASS (30 groups). Every own check passes but
one: the clock skew, a target of the specification rather than of the
requirements, reads 64.6 ps against 40 ps. That `make signoff` resumed
from run `release`'s build folder, with A0's stages to the ECO stage kept
by their content hash, so the design has not been built by one `make
signoff` from an empty build folder, which takes about 9 h.

Release 1.1 is commit 5eaa7b9 (section Releases).

Closed: the RTL with the ECO hooks passes the testbench, coverage and the
mutant bars, and the B0 RTL (`eco/b0.patch`) passes the testbench with the
directed tests of the priority pick and the sticky bit, each seen to fail
on a planted fault. The release rule (H1) is asserted inside the scheduler
on both revisions. The hooks survive synthesis and every flow step by name
(H2). The static drop is 2.42% on VSS. In release 1.1 the ECO stage
mended the routed database's hold misses and routed every net again with 0
violations, and the clock tree's buffers and clock gates went to SLVT
after it, which brought the insertion from 432.8 to 379.9 ps and setup
from +7.11 to +17.07 ps. On the rebuilt tree the insertion meets the
changed plan's 300 ps at the flow's extraction (281.5 ps), and the
threshold swaps mend a planted hold miss with no wire moved
(`make vt_swap_hold_test`). B0 changes only metal and via layers, keeps A0's placement,
clock tree and pins, and its equivalence to the changed RTL holds. The
trial B0 meets setup and hold on the final A0 database; it now reads the
constraints after the parasitics, as the sign-off does, which cleared run
`release`'s 0.1 ps miss. The hand-off views of both revisions are
committed and compared by the sign-off's `rebuilt` check. The pick loop
closes with the hook muxes without a balanced clock group (H3).

Open (each in `signoff/pending` with its figure):
- Clock skew at SS against the plan's 40 ps: 64.6 ps in release 1.1 and
  54.4 ps with the rebuilt tree (run `rehearsal`, the flow's extraction);
  the pick loop's group reads 21.2 ps against 20 ps.
- No release on the rebuilt tree: its `make signoff` from an empty build
  folder took 3 h 36 min in run `rehearsal`, but at the 184.72 um outline
  that the drop ruled out, so no views of the new tree are committed and
  release 1.2 does not exist.
- The locked macro power figures are added by the sign-off to the macro
  models' own power, so the drop and power checks charge the macros
  119.4 mW against the requirement's 56 mW; the grid is sized for the
  larger figure.
- Three mutant survivors have no test that can catch them.
- Open without a pending row: the tree stage at 187.60 um stalled at
  -54.6 ps in the pick loop where the same stage at 184.72 um converged;
  the global route's estimate puts every clock arrival 20 to 41 ps late
  against the routed extraction, an error of the upper layers' estimate
  whose correction would not narrow the hold drift between endpoints, so
  the flow keeps its 10 ps hold margin and has no calibration;
  the drop at 187.60 um (2.75% on VDD in the floorplan trial) leaves
  little room under 3%; and `make b0` on the rehearsal's A0 left 4
  corner-spacing markers beside its changed nets.
- B0's repair rounds route held nets next to a changed net again (25 in
  runs `release` and `clock_vt`), since the router keeps no corner spacing
  to held wires.

## Releases

Release 1.1 is commit 5eaa7b9. Its RTL, flow, ECO scripts and sign-off
configurations built the results above in one `make signoff`, and its
`views/a0` and `views/b0` hold the LEF and Liberty views that both
sign-offs compared with the views rebuilt from the final databases. Both
revisions are signed off (SIGNOFF PASS) at the requirements' targets; the
specification's clock skew target misses, and the build resumed from an
earlier run's stages, as said above.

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
| `make vtswap` | threshold swaps on the routed database (`flow/vt_swap.tcl`): cells on paths that miss setup at the flow's extraction go to their SLVT twin of the same footprint, drivers of pins over the slew limit too, and cells on paths that miss hold to a slower twin, a swap being taken back when it costs setup or slew; no wire moves; it writes `5_4_vt.odb`, from which the final stage is built, and the routed hold and clock-arrival table for `scripts/hold_drift.py` |
| `make eco` | the fallback ECO stage on the threshold swaps' database (`flow/eco.tcl`), built only with `ECO=1`: passed on unchanged when it meets setup and hold, else resized at the flow's extraction and every net routed again from the guides (about 80 minutes); it writes `5_5_eco.odb` |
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
`make signoff ECO=1` builds the final stage from the fallback ECO stage after the threshold swaps, `ECO=0` from the routing stage; the default, `ECO=vt`, from the threshold swaps.

Documents: `doc/specification.rst` (the design as a reference manual),
`doc/interface.rst` (ports, formats, registers and collision outcomes) and
`doc/design_review.rst` (the review table) and `doc/integration.rst` (chip integration). Run records are in `runs/`.
