Run mask: the pick loop with a pointer mask on the 192 x 275 um outline
=======================================================================

Run ``make NUM_CORES=8`` for synth, floorplan, place, cts, grt, route, eco
and final in turn, from commit 173f2db: the RTL of d57ffbc (the frozen RTL
with the pick loop's pointer held as a mask, RINGS = 48), die 192 x 275 um.
This pass is the first with the clock tree plan of the commits after
462993d (gate groups, a buffer for each macro, split leaves, delay
balancing), 2.0 um M9 straps, rail jumpers at every stack column and the
ECO stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 7.6
     - 72,655 cells (66,864 in run ``freeze``)
   * - floorplan
     - 3.2
     - notch 76.8 x 96.3 um; 2,382 stacks removed against the M8 straps or
       for a forbidden M5 width, 1,540 ended at their own strap, 83,931
       vias narrowed to two columns
   * - placement
     - 16.3
     - 50.4% of the L core (22,472 of 44,566 um2); spares 2.73% of cell
       area in 51 clusters, 25.7 um reach
   * - clock tree and repair
     - 24.9
     - 668 clock gates as ICGx2, 28 macro clock pins on buffers of their
       own, 164 wide leaves split, 272 balance buffers (sinks from 426.9 to
       463.7 ps at placement); scan links under 10 ps of hold slack 7,332
       as stitched and 687 reordered; hold repair at 2,228 endpoints with
       1,212 buffers; setup -0.35 ps, hold +6.5 ps (placement parasitics)
   * - global routing and repair
     - 30.6
     - no overflow, 916,667 um; 7,719 rail jumpers; setup repair at 598
       endpoints, hold at 256 with 269 buffers; 92,288 cells, 54.5% of
       the L core

Trial B0 on the placed and globally routed databases
----------------------------------------------------

``eco/b0_trial.sh`` (2 threads), adapted to the pointer mask, on copies of
``3_place.odb`` (placement parasitics) and ``5_1_grt.odb`` (global-route
parasitics) of this run. The logic check passed on both. The trial needs
34 spare gates and 1 flop, over the revision's 30 gates, so the script stops
with that error after its report.

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - placed, A0
     - placed, B0
     - routed globally, A0
     - routed globally, B0
   * - worst setup slack
     - -5.7
     - -76.0
     - -30.2
     - -142.9
   * - pick loop
     - 94.8
     - 8.7
     - 24.6
     - -39.1
   * - released-ring select into the mux
     -
     - -76.0
     -
     - -142.9
   * - longest new connection (um)
     -
     - 155.1
     -
     - 153.5

The mask has no load enable of its own in the netlist: synthesis merged pick
valid into compare terms that the mask shares with the slices' decode, so
holding the mask during a priority pick takes 13 gates, on top of 3 for the
priority select, 12 for the pick mux and 6 for the status bit. Review item R11 stays
failed. The pick loop keeps 24.6 ps after global routing, against 7.4 ps in
run ``freeze``.

The worst path after global routing is still the pick loop itself, from
``slices[36].slice.picked_q`` to ``slices[10].slice.next[1]`` (-30.2 ps).
Its capture clock arrives 74 ps before its launch clock (463.5 against
389.6 ps, with derates and before 25.1 ps of reconvergence credit), and the
encoded pick crosses the slices through a buffer of fanout 51 whose next
stage sees 293 ps of slew and 96 ps of wire.

Detailed routing and the final stage
------------------------------------

Detailed routing took 108 minutes on 8 threads and reached no violation
after 9 rounds::

   30,375  4,244  3,073  96  12  7  6  6  0

The final stage was built from the routed database by the flow's do-finish
and do-gds steps, called directly; its report reads setup -96.0 ps at SS
(the pick loop, through the buffer of fanout 51 whose next stage now sees
361 ps of slew and 120 ps of wire) and hold -4.2 ps at FF. The sign-off of
this layout is in ``signoff_mask.rst``.

ECO stage
---------

``flow/eco.tcl`` ran on the routed database at 4 threads beside the
sign-off, outside make's stamps. Slew repair inserted 11 buffers on 10
nets, and setup repair by sizing, threshold and pin swaps took the worst
setup slack from -96.0 to -5.2 ps (flow extraction) before 489 nets went
back to the router. Detailed routing had not ended when the session's time
ran out and the run was stopped, so no database of it was written or signed
off.
