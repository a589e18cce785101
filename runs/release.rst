Run release: the taller die, both revisions
===========================================

``make final NUM_CORES=8`` in a new clone of 7d05807 with an empty build
folder: the RTL and flow of run ``hooks`` on the die of 200.48 x 287.70 um,
one row taller so that the north row of VSS bumps lies over the block
(``runs/ir_outline.rst``). A first ``make signoff`` was stopped in the
floorplan stage and started again as ``make final``, so that the steps
after the final stage could run as chains side by side, A0's (hand-off
views, sign-off, own checks) and B0's (``make b0``, its views, sign-off and
own checks). The clone was brought to later commits while the flow ran; no
file that an A0 flow stage reads changed after 7d05807 and eadd563 (the
threshold swaps), so the A0 stages are those of f72a9a3. B0 went through
three attempts, described below.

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

The threshold-swap stage was started again from the routed database with
the script of eadd563 and ended in 227 s with 443 swaps (the setup rounds'
440 and 3 slew drivers), setup +3.18 ps and hold -10.11 ps, with 33 pins
still over the flow's slew limit, whose drivers have no faster twin.

A0
--

The hand-off views were built (``make handoff NUM_CORES=4``: 914 signal
pins in the LEF and in each Liberty view, 0 messages on read-back) and
copied into ``views/a0`` before the sign-off, which passed with 29 groups
and recorded its figures (``runs/signoff_release.rst``, worst paths in
``runs/release_paths.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run hooks
     - Run release
   * - setup at SS, hold at FF
     - +2.37 ps, +2.32 ps
     - +7.11 ps, +4.52 ps
   * - static drop, VSS and VDD
     - 3.20% (failed), 2.25%
     - 2.40%, 2.28%
   * - power at TT
     - 141.0 mW
     - 142.4 mW
   * - placed cells, cell area
     - 87,180, 13,959 um2
     - 87,862, 14,057 um2
   * - wire
     - 755,306 um
     - 758,565 um
   * - clock insertion and skew at SS (own check)
     - 382.2 ps, 67.0 ps
     - 432.8 ps, 73.1 ps
   * - verdict
     - SIGNOFF FAIL (ir, record)
     - SIGNOFF PASS

The own checks pass except clock insertion and skew, which are listed.

B0
--

``make b0`` on A0's final database takes the same cells in every attempt:
the inverter ``spare_pick_inv_4`` for the priority select, the AOI22, NOR2
and flop of cluster ``r1c1`` for the sticky bit, and four inverters of
clusters ``r4c3``, ``r3c2`` and ``r2c2`` that repeat the unsupported-request
event over 65.4, 37.0 and 64.8 um to the sticky logic. The first route left
16 rule markers near the changed nets in every attempt.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Scripts
     - Markers by round
     - Result
   * - first, beside A0's sign-off
     - 3a4c94a
     - 16, 12
     - the rule check after round 2 was ended by the kernel's out-of-memory
       killer (19 GB, while A0's sign-off ran)
   * - second, alone
     - 3a4c94a
     - 16, 12, 9, 7, then 4 left, all at one gap within ``net16139``
     - the sign-off's routing check found 0 violations; SIGNOFF PASS once
       the B0 netlist was there (below)
   * - third, in a second clone on a copy of A0's results and stamps
     - b716abb (a blockage over a gap within one net, six rounds)
     - 16, 8, 9, 3, then 0 after round 4 (2,131 s)
     - SIGNOFF PASS once the B0 RTL was made (below)

Both routed B0s routed 25 held nets again beside changed nets, with their
connections unchanged. The first sign-off of the second attempt stopped in
gatesim, size and equivalence, because ``make signoff`` did not build the
synthesized B0 RTL that the configuration names; ``make b0_synth`` (4d47ad3) builds it
now, and the netlist of a third clone
(``make b0_synth NUM_CORES=4``) was copied into both B0 result folders. The
first sign-off of the third attempt stopped in the design check, because
that clone had no B0 RTL (``make b0_rtl``) yet; it was run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0, second attempt
     - B0, third attempt
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, hold at FF
     - +7.11 ps, +4.52 ps
     - +6.90 ps, +4.57 ps
     - +6.90 ps, +4.57 ps
   * - static drop, VSS
     - 2.40%
     - 2.40%
     - 2.40%
   * - power at TT
     - 142.4 mW
     - 142.6 mW
     - 142.6 mW
   * - registers proved equal to the RTL
     - 13,868
     - 13,869
     - 13,869

B0's own checks read A0's scan chain order (``SCAN_CHAINS``), since B0
keeps the chains; the first run of them lacked it and failed scan shift.
In the third attempt they read utilization 52.31%, SLVT 11.76%, spares
2.02% and 26.6 um, scan shift 8 of 8 chains and the X-check passed; clock
insertion 432.9 ps and skew 73.1 ps miss as in A0.

The GDS XOR of B0 against A0 (``make b0_xor``, third attempt) passed: 47
layers compared, with differences on M1 to M7 and V1 to V6 only.

Trial
-----

``make b0_trial`` on A0's final database with the sign-off's SPEF stops at
the slow corner: worst setup -0.1 ps at ``registers.xlate_req_count[31]``,
reached from the ``iommu_req_ready`` input through no changed net. The same
session reads A0 at -0.1 ps on that path, where the sign-off reads +7.11 ps;
the cause of the difference was not traced, and the fast corner did not run
after the stop.

::

   figure                                               A0         B0
   worst slack                                        -0.1       -0.1
   pick loop, through the hook muxes                  33.2       32.9
   pointer load enable                               321.1      321.1
   priority select                                       -      222.8
   sticky flop                                           -      250.1
   STATUS bit 12 read                                    -      914.8

``make b0_trial_simulation``: the trial netlist passes the priority,
sticky and random tests of the B0 bench.

The cause was found after this run: the trial read the SDC before the
parasitics, so the port budgets' reference register was picked from
timing without wires. With the SDC read after the SPEF (08c74e3), the
trial reads A0 on this database at +7.1 ps at SS and +4.5 ps at FF, as the
sign-off did, and passes (``runs/clock_vt.rst``).

Not run
-------

- One uninterrupted ``make signoff`` at one commit: the run's steps ran as
  chains in three clones, as described above.
- The spare-flop balance change beyond the tree stage's balance step.

Spare-cell map
--------------

``make spare_map`` on both final databases of the third attempt lists 2,409
spare cells in 52 clusters (1,570 gates, 316 flops and 523 ties), 8 of them
used in B0; its picture is ``runs/spare_map_release.png``, in which the used
cells are framed.

