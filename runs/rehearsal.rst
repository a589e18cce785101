Run rehearsal: A0 on the rebuilt clock tree from an empty build folder
======================================================================

``make signoff NUM_CORES=8`` in a new clone of 0ba9cbd (the rebuilt tree,
the outline of 184.72 x 287.70 um) on an empty build folder, started at
03:01. The clone took the regenerated power source lines of 8ed48f4 before
its floorplan was read by anything. The run was meant to rehearse time and
memory and to give the first routed figures of the new tree. The outline
moved to 187.60 um while it ran (``runs/outline_tree.rst``), so this run
is not the release's layout and commits no views.

Stages
------

From ``build/logs/steps.tsv`` (``scripts/stage_table.py``, the whole table
in ``runs/rehearsal_steps.rst``), with peak memory as GNU time gives it for
the largest process of a step. B0's
synthesis ran beside A0's synthesis and ended before detailed routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Wall time
     - Peak memory
     - Plan's budget
   * - synthesis, floorplan, placement
     - 8
     - 3 + 4 + 10 min
     - 0.8, 6.3, 2.1 GiB
     - 30 min
   * - B0 synthesis (beside)
     - 4
     - 3 min
     - 0.8 GiB
     - 
   * - tree stage with its repair
     - 8
     - 29 min
     - 2.7 GiB
     - 40 min
   * - global routing with its repair
     - 8
     - 22 min
     - 4.1 GiB
     - 30 min
   * - detailed routing
     - 8
     - 50 min
     - 33.6 GiB
     - 60 min
   * - threshold swaps and final stage
     - 8
     - 2 + 5 min
     - 3.4, 4.1 GiB
     - 20 min
   * - ``make b0`` (beside A0's views and own checks)
     - 8
     - 35 min
     - 8.7 GiB
     - 
   * - A0's views (beside make b0)
     - 4
     - 7 min
     - 4.0 GiB
     - 
   * - A0's own checks (beside make b0)
     - 3
     - 1 min
     - 1.5 GiB
     - 
   * - B0's final stage
     - 8
     - 5 min
     - 4.1 GiB
     - 
   * - A0's sign-off (beside B0's views and own checks)
     - 8
     - 25 min
     - 12.9 GiB
     - 
   * - B0's views, B0's own checks
     - 4, 3
     - 7, 1 min
     - 4.0, 1.6 GiB
     - 
   * - B0 trial, its simulation, XOR, spare map (beside B0's sign-off)
     - 3, 3, 2, 2
     - 3, 1, 5, 0 min
     - 2.1, 0.7, 1.3, 0.9 GiB
     - 

A0's flow took 2 h 05 min, from 03:01 to 05:07, against the plan's 3 h
for those stages. The whole ``make signoff`` ended at 06:37:38, 3 h 36 min
after the start, against the plan's 5 h; ``make b0`` set the first pair
(35 min with B0's final stage 40 min), A0's sign-off the second (25 min)
and B0's sign-off the third (26 min, 14.7 GiB). From 05:20 to 06:30 a CI
run and several 2- to 4-thread studies ran beside it, so the later steps'
times are on the high side. ``make signoff`` ended with five failed steps:
both own checks (skew, group skew and the scan shift's missing models),
both sign-offs and the trial simulation (the same models).

Tree and repair
---------------

- Tree stage: the enable repair of the clock gate copies put 299 buffers
  in. The builder's balanced tree read sinks from 242.2 to 348.3 ps at the
  stage's estimate, 316.7 to 351.1 ps after the balance script. The repair
  started at -186.4 ps on a clock gate copy's enable with 1,001 endpoints
  short (-268.3 ps without the enable repair, on run release's placement),
  ended at +0.149 ps after 1,182 s (-1.34 ps after the stage's detailed
  placement), and put in 2,498 hold buffers.
- Global routing: the repair started at -38.7 ps in the pick loop
  (``slices[32].slice.next_dir``) and stood at -20.7 ps on the enable of
  ``intake_unit.link[198].gate.gate`` for some passes before ending at
  +0.28 ps after 918 s, with 184 more hold buffers (hold +10.0 ps).
- Detailed routing: 30,201 violations after the first round, then 5,231,
  3,984, 116, 6 and 0.
- Threshold swaps: the flow's extraction read setup -61.85 ps and hold
  +2.59 ps; five setup rounds took setup to +2.06 ps with 468 cells moved
  to SLVT, and the hold pass had nothing to do. The ECO stage was not
  used.

Hold drift between global routing and routing
----------------------------------------------

``scripts/hold_drift.py`` on the tables that the global routing stage and
the threshold-swap stage wrote (``5_1_grt_hold.tsv``, ``5_4_vt_hold.tsv``):

::

   clock pins in both: 14186
   early arrival drift (routed - estimate): 14186 values, min -35.7, p10 -28.1, median -20.3, p90 -16.0, max -2.5 ps
   late arrival drift (routed - estimate): 14186 values, min -61.4, p10 -53.0, median -40.9, p90 -34.3, max -5.9 ps
   hold endpoints under 100 ps: 23726 at the estimate, 23587 routed, 23450 in both
   hold slack drift (routed - estimate): 23450 values, min -23.8, p10 -3.2, median -0.6, p90 1.7, max 20.1 ps
   capture clock early drift at those endpoints: 22070 values, min -35.7, p10 -27.0, median -19.9, p90 -15.8, max -2.5 ps; correlation with the slack drift -0.19
     tracker_unit.completion[33]$_DFFE_PP_/SI: 2.6 ps routed, 14.1 ps at the estimate

The global route's estimate puts every clock arrival late, by 20 ps at the
fast corner and 41 ps at the slow one, but launch and capture move
together, so the hold slack of an endpoint moves by a median of -0.6 ps,
and the worst routed endpoint lost 11.5 ps. With the flow's 10 ps hold
margin the routed database met hold at +2.59 ps with 2,682 hold buffers
in all, against 4,319 in run release.

To find the cause, one OpenROAD session (3 threads) loaded the global
routing stage's database, routed it globally again with the flow's
arguments (its estimate matched the stage's table to a median of 0.4 ps)
and wrote the table again after changing the layer resistance and
capacitance that the estimate uses:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Early arrival error, median (ps)
     - Late arrival error, median (ps)
     - Hold slack drift, p10, median, min (ps)
   * - as in the flow
     - -21.5
     - -42.1
     - -2.7, -0.5, -33.4
   * - M4 to M7 resistance halved
     - -2.9
     - -22.8
     - -4.3, -0.6, -25.9
   * - M4 to M7 capacitance x 0.8
     - -7.9
     - -17.1
     - -2.3, -0.4, -26.1
   * - M2 to M7 capacitance x 0.8
     - -7.1
     - -15.5
     - -0.9, +0.2, -24.8
   * - via resistance halved
     - -17.2
     - -37.9
     - -2.7, -0.6, -32.7
   * - M2 and M3 resistance halved
     - -19.9
     - -40.6
     - -2.4, -0.6, -32.9

The clock arrival error lies in the estimate of the upper layers, where
the trunk and the clock nets run, not in the vias or the lower layers.
Correcting it moves the arrivals but leaves the spread of the hold drift
between endpoints nearly as it was, so that spread is not a clock-arrival
error and a calibrated estimate would not have saved hold buffers. The
flow keeps its 10 ps margin for every endpoint and adds none; the layer
calibration is not in the flow.

Own checks
----------

``scripts/own_checks.sh`` on the final database with the flow's
extraction, run by ``make signoff``:

::

   utilization	PASS	52.00%	52.0+-1.0%
   slvt_share	PASS	15.91%	28.0%
   spares	PASS	2.67%	2.0%
   spare_reach	PASS	26.9um	30.0um
   clock_insertion	PASS	281.5ps	300.0ps
   clock_skew	FAIL	54.4ps	40.0ps
   clock_group_skew	FAIL	21.2ps	20.0ps
   scan_shift	FAIL	0 of 8 chains	8 chains
   xcheck_reset	PASS	800 samples, controller 0 ready in 542	no unknown control output

Scan shift failed because the simulation had no model of the SLVT clock
gates of x3 to x5 that the tree stage now places. With those models
(``tests/scan_shift/icg_sizes_model.v``) the same netlist shifted through
all 8 chains. The skew runs from 227.1 ps at
``lookup_unit.plru[121].bits[3]`` to 281.5 ps at
``slices[0].slice.replay_q``; the pick loop's group spans 260.2 to
281.4 ps below the root, its common point.

.. list-table:: Clock network, final layout
   :header-rows: 1

   * - Figure
     - Run clock_vt
     - Rehearsal
   * - insertion at SS
     - 379.9 ps
     - 281.5 ps
   * - skew at SS
     - 64.6 ps
     - 54.4 ps
   * - clock cells
     - 7,728 (4,222 BUFx24)
     - 3,163 (53 BUFx16f, none larger), 144 dummy loads
   * - clock gates
     - 1,497 ICGx2
     - 503 ICGx2, 560 ICGx3, 252 ICGx4, 136 ICGx5
   * - hold buffers
     - 4,369
     - 2,682
   * - clock network power, TT, input activity 0.1
     - 20.5 mW
     - 12.6 mW
   * - standard cell area
     - 14,057 um2
     - 11,896 um2

The power figures come from one OpenROAD script run on both final
databases with their own extraction and the same activity, so they compare
the two trees; the sign-off charged the clock network of run clock_vt with
19.4 mW at its own activity, and the same ratio would put the new tree
near 12 mW. The sign-off has not read the new tree.

The clock cells by master: BUFx4 623, BUFx8 459, BUFx12f 138, BUFx10 112,
BUFx12 97, BUFx3 68, BUFx2 54, BUFx16f 53, BUFx4f 43, BUFx6f 33, BUFx5 32,
and the clock gates above, all SLVT.

A0's sign-off
-------------

``signoff run signoff/dma_translator.toml -j 8`` (25 min): 27 groups
passed, among them slack, corners, electrical, clocks, routing, drc, lvs,
equiv, grid and power; three failed:

::

   FAIL  ir           1 of 2 items passed, 865 s
           fail drop/VDD: 4.1404 % (at most 3), 29 mV at lookup_unit.ways[1].data.macro (101.402, 265.536)
   FAIL  record       15 of 20 items passed, 0 s
   SIGNOFF FAIL dma_translator (not signed off): 27 passed; failed: ir, rebuilt, record; not applicable: frozen, antenna, levels, faults

The drop at the north cache macro is the one that the floorplan trial
found at this outline (4.04% there), and the reason the outline is now
187.60 um wide. ``rebuilt`` fails because the committed views are release
1.1's and every clock arc moved (design review C5), and ``record`` because
the area, power and wire figures moved. The sign-off's figures: setup
+2.06 ps at SS, hold +2.59 ps at FF, clock latency 279.2 ps at SS, clock
skew at the ports' registers 16.8 ps (21.1 ps in run clock_vt), worst
clock slew 43.5 ps, clock network power 12.14 mW (19.4 mW in run
clock_vt), total power 139.4 mW (146.7 mW).

The trial B0 on this A0 with the sign-off's parasitics passed: A0's own
paths at +2.1 ps at SS and +2.6 ps at FF as at the sign-off, the pick loop
through the hook muxes at +23.1 ps, the priority select at +208.8 ps and
the sticky flop at +206.3 ps, from 7 spare gates and 1 flop. Its
simulation failed in the run for the missing clock gate models, and with
them (``tests/scan_shift/icg_sizes_model.v``, 2f68898) the trial
netlist passed the priority, sticky and random tests. The GDS XOR and the
spare map passed.

B0
--

``make b0`` on this A0 (2,085 s) found every hook by name, passed its logic
check and used 7 spare gates (4 of them repeating the unsupported-request
event) and 1 spare flop, as in run ``clock_vt``. It routed 22 changed nets
with 80,690 nets held as special nets. The rule markers near the changed
nets went 8, 4, 4, 5, 2 and 3 over six repair rounds and 4 were left, all
corner spacing on M2 and M3 against held or repaired nets, where run
``clock_vt`` ended with none. B0's sign-off (26 groups passed, among
them frozen, equiv and slack) failed ``routing`` and ``drc`` on those
markers (M2.S.6 and M3.S.6, corner-to-corner spacing), ``ir`` as A0's, and
``rebuilt`` and ``record`` as A0's.

What is open
------------

- Clock skew 54.4 ps and the group's 21.2 ps, over 40 and 20 ps.
- The drift's cause at global routing, as above.
- At this outline the floorplan drop trial read 4.04% on VDD, which moved
  the outline to 187.60 um; the rehearsal's layout is therefore not the
  release's, and its views were not committed.
- B0's four corner-spacing markers.
