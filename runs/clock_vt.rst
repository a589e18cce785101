Run clock_vt: the clock tree in SLVT, and make signoff at one commit
====================================================================

A new clone of ff528b3 with a copy of run ``release``'s build folder
(``runs/release.rst``). Every flow stage up to the ECO stage was kept by its
content hash, since no file that those stages read changed after f72a9a3;
so A0's synthesis, floorplan, placement, clock tree, routing, threshold
swaps and ECO stage are run release's. Three changes came after run
release:

- The trial B0 (``eco/b0_trial.tcl``) reads the functional SDC after the
  parasitics, and the SPEF again after the SDC. The port budgets count from
  the register nearest the mean clock arrival, which ``at_mean_arrival``
  picks from the timing that the session has when it reads the SDC; read
  before the parasitics, the trial of run release read A0's path from
  ``iommu_req_ready`` at -0.1 ps against the sign-off's +7.11 ps. On run
  release's final database with its sign-off SPEF the changed trial reads
  A0 at +7.1 ps at SS and +4.5 ps at FF, as the sign-off did, and B0 passes
  at both corners (pick loop +32.9 ps, priority select +222.8 ps, sticky
  flop +250.1 ps at SS; hold of the hook paths at least +25.0 ps at FF).
  ``tests/b0_trial_fails.sh`` on the same database still sees the trial stop
  on a shorter period (-42.9 ps) and a larger hold uncertainty (-45.5 ps).
- A new stage, ``make clockvt`` (``flow/clock_vt.tcl``), after the ECO
  stage: every clock buffer and clock gate of the tree goes from LVT to its
  SLVT twin of the same footprint, with no wire moved. A study on run
  release's final database with its sign-off SPEF at SS read the latest
  register at 379.9 ps and the skew at 64.6 ps after the swaps (432.8 and
  73.1 ps before), setup +13.9 ps (+7.1 before) and hold at FF +5.6 ps
  (+4.5 before), in both modes. The tree stage, which builds the tree in
  LVT, was not run again.
- The hand-off views are kept when their inputs' content is unchanged, and
  ``make signoff SIGNOFF_FLAGS=--record`` records both sign-offs.

Steps
-----

In the clone, ``make final NUM_CORES=8`` ran the new stage and the final
stage; ``make handoff`` (A0) ran beside ``make b0``, then ``make handoff
FLOW_VARIANT=b0``, and the views of both revisions were committed in
f945ba7, so that the sign-offs' ``rebuilt`` checks compare them. The first
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at f945ba7 reached A0's
SIGNOFF PASS, but A0's own scan shift failed on 0 of 8 chains: the
project's simulation models had no SLVT ICGx2, so the netlist did not
compile. It was stopped during B0's sign-off, the model was added
(5eaa7b9), and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran
again at 5eaa7b9 from start to end. It kept by their stamps the stages and
views made before it (listed below) and the synthesized B0 RTL of the first
attempt, and it ran both sign-offs, the own checks of both revisions, the
trial and its simulation, the XOR and the spare-cell map, whose results
follow. Made before ``make signoff``, at ff528b3:

- Clock-tree threshold swap, 134 s: 7,728 cells to SLVT (4,222 BUFx24,
  1,497 ICGx2, 660 BUFx16f and 1,349 smaller buffers). At the flow's
  extraction, setup went from +10.29 to +19.12 ps and hold from +4.52 to
  +5.62 ps, and the latest register clock arrival over both corners from
  482.9 to 427.3 ps (derated).
- Final stage, 332 s.
- B0 (``make b0``), 2,215 s: the same 7 spare gates and 1 flop as in run
  release; 16 rule markers after the first route, then 8, 9 and 3, and 0
  after round 4; final stage 312 s.
- Hand-off views: A0's in about 10 minutes beside ``make b0``, B0's after
  it, each with 914 signal pins in every Liberty view and in the LEF view
  and no message on read-back.

A0
--

A0 passed the sign-off with 29 groups (``runs/signoff_clock_vt.rst``, worst
paths in ``runs/clock_vt_paths.rst``): setup +17.07 ps at SS, hold +5.62 ps
at FF, drop 2.42% on VSS and 2.30% on VDD, 146.7 mW on the workload at TT
(142.4 mW in run release; the clock network takes 19.4 mW and leakage
4.0 mW). The own checks pass but for the clock skew:

.. list-table::
   :header-rows: 1

   * - Own check
     - Run release
     - Run clock_vt
   * - clock insertion at SS
     - 432.8 ps (failed)
     - 379.9 ps (passed, against 400 ps)
   * - clock skew at SS
     - 73.1 ps (failed)
     - 64.6 ps (failed, against 40 ps)
   * - SLVT share of cells
     - 11.76%
     - 20.56% (against 28%)
   * - utilization, spares, spare reach
     - 52.31%, 2.02%, 26.6 um
     - the same
   * - scan shift, X-check
     - 8 of 8 chains, passed
     - 8 of 8 chains, passed

B0
--

``make b0`` took the same cells as in run release: the inverter
``spare_pick_inv_4`` for the priority select, the AOI22, NOR2 and flop of
cluster ``r1c1`` for the sticky bit, and four inverters of clusters
``r4c3``, ``r3c2`` and ``r2c2`` that repeat the unsupported-request event
over 65.4, 37.0 and 64.8 um. Its 25 held nets routed again beside changed
nets keep their connections, and 86,677 held nets keep their wires
(``b0_eco.rpt``). The B0 sign-off, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  crossings    7 of 7 items passed, 116 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  design       14 of 14 items passed, 162 s
   PASS  grid         7 of 7 items passed, 261 s
   PASS  frozen       5 of 5 items passed, 269 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 389 s
   PASS  parasitics   3 of 3 items passed, 477 s
   PASS  electrical   13 of 13 items passed, 477 s
   PASS  slack        42 of 42 items passed, 479 s
   PASS  corners      11 of 11 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 524 s
   PASS  power        4 of 4 items passed, 724 s
   PASS  macros       19 of 19 items passed, 885 s
   PASS  gatesim      24 of 24 items passed, 1066 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  rtl          6 of 6 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  constrained  19 of 19 items passed, 1587 s
   PASS  exceptions   3 of 3 items passed, 1588 s
   PASS  clocks       16 of 16 items passed, 1588 s
   PASS  sdc          21 of 21 items passed, 1588 s
   PASS  routing      6 of 6 items passed, 2025 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dma_translator_b0: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - setup at SS, hold at FF
     - +17.07 ps, +5.62 ps
     - +15.34 ps, +5.62 ps
   * - static drop, VSS and VDD
     - 2.42%, 2.30%
     - 2.42%, 2.30%
   * - power at TT
     - 146.7 mW
     - 146.8 mW
   * - registers proved equal to the RTL
     - 13,868
     - 13,869
   * - frozen placement, base layers, clock tree, pins, outline
     - -
     - 0 changes each
   * - cells added, removed, resized, moved
     - -
     - 0 each

B0's own checks read as A0's, with A0's scan chain order: utilization
52.31%, SLVT 20.56%, spares 2.02% and 26.6 um, clock insertion 379.9 ps,
scan shift 8 of 8 chains and the X-check passed; clock skew 64.6 ps fails
as in A0.

Trial, XOR and spare-cell map
-----------------------------

``make b0_trial`` on A0's final database with the sign-off's SPEF passes at
both corners with 7 spare gates and 1 flop; A0's worst slacks read as at
the sign-off:

::

   trial B0 at the slow corner (setup slack, ps), parasitics from spef
     figure                                               A0         B0
     worst slack                                        17.1       17.1
     pick loop, through the hook muxes                  40.0       39.6
     pointer load enable                               328.1      328.1
     priority select                                       -      226.9
     sticky flop                                           -      259.0
     STATUS bit 12 read                                    -      917.0

   trial B0 at the fast corner (hold slack, ps), parasitics from spef
     figure                                               A0         B0
     worst slack                                         5.6        5.6
     pick loop, through the hook muxes                  66.4       56.9
     pointer load enable                               132.2      108.0
     priority select                                       -       56.9
     sticky flop                                           -       33.0
     STATUS bit 12 read                                    -       25.0

``make b0_trial_simulation``: the B0 RTL and the trial netlist pass the
priority, sticky and random tests of the B0 bench.

``make b0_xor``: PASS, 47 layers compared, with differences on M1 to M7
and V1 to V6 only.

``make spare_map``: 2,409 spare cells in 52 clusters (1,570 gates, 316
flops and 523 ties), 8 of them used in B0. The map's rows and its picture
are the same as run release's (``runs/spare_map_release.png``), since the
clock swap moved nothing and B0 took the same cells.

``make signoff`` ended without a failing step.

Clock skew
----------

A study on this run's final A0 database with the sign-off's SS SPEF, not
part of the flow, took back to LVT the SLVT clock cells whose every sink
arrives before a threshold, so that the early branches come later; the
latest sink stays at 379.9 ps up to a threshold of 350 ps:

::

   as built: latest 379.9 earliest 315.3 skew 64.6
   theta 335, 26 cells back to LVT: latest 379.9 earliest 316.0 skew 63.8
   theta 340, 153 cells back to LVT: latest 379.9 earliest 320.1 skew 59.7
   theta 345, 891 cells back to LVT: latest 379.9 earliest 323.7 skew 56.2
   theta 350, 2787 cells back to LVT: latest 379.9 earliest 330.7 skew 49.2
   theta 355, 4106 cells back to LVT: latest 388.2 earliest 334.9 skew 53.3

The earliest sinks' own branches are too short for the threshold alone to
close the 40 ps; the timing of such a mix was not read. The skew stays
listed.

Not run
-------

- ``make signoff`` from an empty build folder: at 8 threads the A0 flow
  stages alone took about 5.7 h in run release, and the whole target
  about 9 h, more than a session.
- The tree stage with SLVT buffers from the start, and the balanced clock
  group of the pick loop (design review H3).
