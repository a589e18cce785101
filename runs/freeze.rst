Run freeze: the frozen RTL on the 196 x 280 um outline
=======================================================

Run ``make NUM_CORES=8`` for synth, floorplan, place, cts, grt and route in
turn, from commit 462993d: the frozen RTL of fdc67e6, RINGS = 48, die 196
x 280 um.
This pass is the first with the supply stacks cleaned after the grid is
built, the rail jumpers, the scan reorder along the tree and the spare
supplies in the flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 5
     - 66,864 cells, as in run ``base``
   * - floorplan
     - 3.5
     - notch 78.4 x 98.0 um; 2,237 rail and macro stacks removed against the
       M8 straps or for a forbidden M5 width, 1,676 ended at their own strap,
       87,004 vias narrowed to two columns
   * - placement
     - 22
     - 47.7% of the L core (22,119 of 46,350 um2); spares 2.88% of cell
       area in 52 clusters, 26.0 um reach; chains of 2,000, 1,999 and 85 flops
   * - clock tree and repair
     - 51
     - scan reorder: links under 10 ps of hold slack from 6,664 to 419;
       79,039 cells; setup +0.5 ps at SS, hold -17.2 ps (placement
       parasitics)
   * - global routing and repair
     - 60
     - no overflow, 847,697 um; 819 rail jumpers; setup -64.6 ps before
       repair and +0.2 ps after, hold repaired to the 10 ps margin with 248
       buffers; 79,367 cells

The floorplan check passed on the placed database (every item, among them
``supply_stacks``: 17,309 stack landings on M8, none within 60 nm of a
strap), and ``tests/check_floorplan_fails.sh`` caught each of its six planted
faults there, the stack landing on a strap included.

Clock tree
----------

The clock tree stage took 3,075 s, 2,792 of them in repair. Of the 14,072
scan links, 6,664 had under 10 ps of hold slack as stitched by location;
reordered along the tree, 419 had. Hold repair then found 2,373 endpoints
(9,317 in run ``base``), and the stage ended with 79,039 cells against
89,451 in run ``base``. Hold left -17.2 ps at the scan input of
``lookup_unit.s6_address[9]`` (RSZ-0064), which repair at global routing
then met.

Trial B0 on the globally routed database
----------------------------------------

``eco/b0_trial.sh`` on ``5_1_grt.odb`` of this run (1 thread, global-route
parasitics), with the same 22 + 6 gates and 1 flop as before:

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - A0
     - B0 trial
   * - worst setup slack
     - -2.5
     - -89.3
   * - pick loop through the encoded pick
     - 7.4
     - -89.3
   * - released ring into the mux
     -
     - -75.9
   * - longest new connection (um)
     -
     - 158.3

The pick loop keeps 7.4 ps, not 150 ps, so review item R11 stays failed.

Detailed routing
----------------

Detailed routing took 119 minutes on 8 threads and up to 34.0 GB, and
reached no violation after 16 rounds, with 702,867 um of wire and 890,718
vias. Violations after each round::

   26,690  3,328  2,402  78  9  9  2  2  2  2  1  1  1  1  1  0

The ECO stage was not run: the final stage was built from the routed
database by the flow's do-finish and do-gds steps, called directly, to
leave time for the sign-off in this session. ``make final`` would run
``flow/eco.tcl`` first.
