Run chain: make signoff with the new grid and clock tree
========================================================

``make signoff NUM_CORES=8`` in a new clone of commit f6d4672 with an empty
build folder, on the RTL of d57ffbc (RINGS = 48), die 196 x 281 um. Against
run rebuild it brings the grid of 18789b0 (M8 mesh over the macros), the
clock tree of be648bd (clock gate copies beside their register groups,
balance buffers sized), the hold margin of 10 ps, a flow SDC with a fanout
bound of 32 and a slew bound of 300 ps, and no input delay on ``scan_en``.

Stopped tries
-------------

- From c21378c the repair after the tree started at -333.7 ps, on a clock
  gate copy's enable, and stood at -108.2 ps on a copy's SE pin for over 400
  passes: ``scan_en`` was timed from the port with a zero input delay, while
  the sign-off holds it constant in both modes. The run was stopped and
  ``scan_en`` lost its input delay (19b6ff9).
- From f6d4672 (the ECO stage in the chain) the clock tree stage stopped in
  hold repair with RSZ-3009: c21378c had held the spare flops dont_touch
  after the chains were reordered, and the resizer could not put a buffer
  ahead of such a flop's SI pin. The spare flops are free again and the
  spare check takes another drive of SDFH for a listed spare flop
  (2db80b7). The same folder was brought to 2db80b7 by ``git pull``, and
  ``make signoff NUM_CORES=8 ECO=0`` kept synthesis, floorplan and
  placement by their stamps and went on from the clock tree. ECO=0 builds
  the final stage from the routing stage's database, since the ECO stage
  (about an hour and a half) would not have ended within this session.

Result
------

Stage times: synthesis 270 s (72,655 cells), floorplan 355 s, placement
798 s, clock tree and repair 1,715 s (786 clock gate copies, clock
balancing sinks from 423.0 to 446.0 ps on placement parasitics, setup
+0.084 ps after repair, 3,929 hold buffers), global routing 1,715 s (no
overflow, setup +0.094 ps, 153 hold buffers), detailed routing 3,940 s (0
violations), final stage 343 s.

``signoff run`` verdict: SIGNOFF FAIL, 25 groups passed. DRC (with the new
grid), LVS, routing, grid, clocks (worst clock slew 20.4 ps), mutants,
coverage, gatesim and power passed. Failed:

- slack: setup -46.4 ps at SS, 551 of 30,722 endpoints (TNS -7.8 ns),
  worst from ``tracker_unit.state[1]`` to the enable of the clock gate copy
  ``tracker_unit.entry[5].request_gate.gate_split1``; hold -0.29 ps at FF
  on 2 endpoints, from the port ``iommu_cpl_data[39]`` to
  ``tracker_unit.completion[39]``.
- ir and electrical: only because their pending rows no longer matched.
  Static drop 2.25% on VDD (15.8 mV) and 2.72% on VSS (19.0 mV), against 3%
  (13.97% and 10.93% in run rebuild); no pin over the slew limit (worst
  0.3001 ns at a clock gate copy's SE pin at SS).
- record: cell area 13,886 um2, power 141.0 mW and 62,108 timed endpoints
  against the figures of run outline; ``runs/signoff.csv`` now holds this
  run's figures.

Own checks (``scripts/own_checks.sh``): utilization 54.43% (fail, 52 +-
1%), SLVT 9.95%, spares 2.05% and 26.0 um reach, clock insertion 393.3 ps
(pass, from 414.4), clock skew 59.5 ps (fail, from 62.5), scan shift 8 of 8
chains, reset X-check passed. The pending rows were brought in line after
the run; the sign-off was not run again with them.

The layout picture ``final_chain.png`` was drawn by ``make final_report``
in that folder.

Trial B0 on the final layout
----------------------------

``eco/b0_trial.sh`` (4 threads) on a copy of this run's ``6_final.odb``,
with its ``6_final.sdc`` and ``6_final.spef``. Its own timing of A0 read the
sign-off's worst setup slack (-46.4 ps). The logic check of the B0 netlist
passed (priority select, pick ring bits, mask hold, sticky bit and its
read); the script then stopped on the spare budget, as in run outline.

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - A0
     - B0
   * - worst setup slack
     - -46.4
     - -216.1
   * - total negative slack (ns)
     - -7.8
     - -36.8
   * - pick loop, through the encoded pick
     - -34.4
     - -80.6
   * - mask register
     - 6.2
     - -6.8
   * - released-ring select
     - -
     - -216.1
   * - sticky bit flop
     - -
     - 384.5
   * - STATUS read of bit 12
     - -
     - 445.9

B0 takes 28 gates for change 1 (13 of them to hold the mask) and 6 for
change 2, against the revision's 30 spare gates, and 1 of its 8 spare
flops; the longest new connection is 143.2 um (``spare_r1c1_aoi22_2/B2``),
991.7 um in all. The worst B0 path runs from ``scheduler_unit.credit_q[0]``
through the spare AOI22, NOR2 and inverters of the pick cluster to
``scheduler_unit.s3_wait_q[1]``; the inverter ``spare_pick_inv_0`` drives
11 loads with a 145 ps slew. The A0 pick loop itself misses by 34.4 ps in
this layout, against 19.1 ps kept in run outline. The worst B0 pick-loop
path (-80.6 ps, from ``slices[27].slice.ready_q`` to
``scheduler_unit.s3_entry_q[5]``) launches at 420.9 ps and captures at
361.6 ps, so the clock skew between the slices and the scheduler costs it
59 ps. Review item R11 stays failed.
