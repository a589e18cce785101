Run release: the taller die, both revisions
===========================================

``make final NUM_CORES=8`` in a new clone of 7d05807 with an empty build
folder: the RTL and flow of run ``hooks`` on the die of 200.48 x 287.70 um,
one row taller so that the north row of VSS bumps lies over the block
(``runs/ir_outline.rst``). A first ``make signoff`` was stopped in the
floorplan stage and started again as ``make final``, so that the steps
after the final stage could run as two chains side by side, A0's (hand-off
views, sign-off, own checks) and B0's (``make b0`` with the scripts of
34e6164, its views, sign-off and own checks). The clone was brought to
34e6164 while the flow ran; no file that a flow stage reads changed.

Stages
------

Stage times at 8 threads: synthesis 236 s, floorplan 359 s, placement
1,072 s, clock tree and repair 6,323 s, global routing and repair 3,588 s.

- Placement: the spare cluster of the priority select went beside the hook
  muxes at (80.1, 122.5) um; 52 clusters, 1,570 gates and 316 flops, 2.80%
  of the cell area, every core point within 26.7 um of one.
- Clock tree: after the balance rounds the sinks lay between 472.1 and
  501.5 ps at placement parasitics, about 45 ps later than in run ``hooks``
  (429.5 to 456.3 ps), because the builder's latest branch came out at
  494.9 ps against 450.4 ps. Read on the tree stage's database at SS with
  placement parasitics, the latest sinks are the six flops of the spare
  cluster ``x4`` (581.7 ps), 12 ps after the latest functional register
  (``lookup_unit.s5_address[3]``, 569.5 ps); in run ``hooks`` the spare
  cluster ``r5c5`` led by 7 ps (539.3 against 532.2 ps). A first reading
  took the spare cluster for the balance target's source. A trial of the
  tree stage with the spare flops left out of the target
  (``flow/clock_balance.tcl`` changed so, on this run's placed database,
  8 threads held to 4 cores, stopped once the balance was done) printed
  the same rounds, target 494.9 ps and sinks from 472.1 to 501.5 ps as this
  run, with the latest functional sink at 501.5 ps: at the balance, with
  placement parasitics, the target came from a functional register, and
  the spare flops took the lead only later, after the repair. The change
  was not kept. The later tree of this run comes from the builder's own
  latest branch (494.9 ps against 450.4 ps in run ``hooks``). The repair after the
  tree stood at -53.4 ps on an egress queue clock gate's enable for about
  600 passes and ended at -0.30 ps; hold repair put 4,051 buffers in
  (hold +6.55 ps).
- Global routing: no overflow; the repair ended at +0.03 ps, hold at
  +10.0 ps with 268 more buffers.
- Detailed routing: 32,279 violations after the first round, then 5,401,
  4,567, 152, 5 and 0, in 3,492 s with a peak of 38.3 GB; 758,572 um of
  wire.

Threshold swaps
---------------

The flow's extraction of the routed database read setup -55.26 ps at SS
and hold -10.11 ps at FF, the first hold miss at this point in any run.
Nine setup rounds took setup to +3.18 ps with 440 cells moved to SLVT. The
session then stopped in the first hold round with an index out of range in
the timing graph, inside the property read of a hold path's points. Choosing
the cells of a round before swapping any (ff7089b) and a full timing update
before each hold round did not change that, so the hold pass was taken out
of ``flow/vt_swap.tcl`` (eadd563) and hold misses go to the ECO stage, which
repairs them and routes every net again.

ECO and final stages
--------------------

``make final NUM_CORES=8`` was started again at f72a9a3 in the same clone
and build folder after the session that ran the earlier stages had ended;
every stage up to the threshold swaps was kept by its content hash.

- ECO stage (``flow/eco.tcl``), 4,745 s: the flow's extraction read setup
  +3.18 ps and hold -10.11 ps. ``repair_design`` mended 2 slew misses (4
  buffers, 1 resize). The setup repair with its 25 ps margin resized 444
  cells (390 of them to SLVT), swapped pins on 19 and cloned 2; its last
  line reads a worst slack of 20.5 ps against the margin. The hold repair
  put 50 buffers before 41 endpoints (-10.11 ps to +1.33 ps at the flow's
  extraction, with its 5 ps margin). 1,569 nets were touched, and every
  one of the 84,983 signal and clock nets was routed again from the guides:
  32,869 violations after the first round, then 5,424, 4,489, 141, 9 and
  6, then 2 for eight rounds and 0 in the last, in 57 minutes at a peak of
  40.8 GB; 758,564 um of wire.
- Final stage, 362 s: fill, the flow's reports and GDS.

State at this commit
--------------------

The threshold-swap stage was started again from the routed database with
the script of eadd563 and ended in 227 s with 443 swaps (the setup rounds'
440 and 3 slew drivers), setup +3.18 ps and hold -10.11 ps, with 33 pins
still over the flow's slew limit, whose drivers have no faster twin. It was
followed by the ECO stage, the final stage and then,
as two chains side by side, A0's hand-off views, sign-off and own checks, and
B0's ``make b0``, views, sign-off and own checks. None of these had ended
when this commit was made, so this run has no sign-off figure yet.
