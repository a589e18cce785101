Clock tree balance after run outline
====================================

Run ``outline`` measured 444.5 ps of clock insertion and 80.4 ps of skew at
SS in its final layout, against the plan's 400 ps and 40 ps. Its own
databases were timed again at SS with the definition of
``scripts/layout_checks.tcl`` (latest late arrival less earliest early
arrival over register and macro clock pins, no derate), once with clock
wires estimated on M5 from placement, once from the global routes and once
with the final SPEF. The changes below were then built from the run's
placed database with ``make grt NUM_CORES=4`` (variant ``base`` of a
separate build) and timed the same way. Nothing was detail-routed.

Where the insertion delay went
------------------------------

The mean contribution of each level to a sink's arrival in the final
layout (SPEF) was:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells per sink
     - Cell delay (ps)
     - Wire delay (ps)
   * - clk pin to root: two BUFx12f wire buffers (SLVT) and the root BUFx24
     - 3.3
     - 68.2
     - 19.9
   * - the builder's delay buffers (41 BUFx24)
     - 1.9
     - 51.9
     - 5.9
   * - trunk (BUFx16f and BUFx24)
     - 3.5
     - 87.7
     - 19.5
   * - clock gate and the builder's subtree below it
     - 2.3
     - 60.5
     - 4.7
   * - delay buffers of ``clock_balance.tcl`` (774 BUFx8)
     - 2.0
     - 56.1
     - 0.4
   * - leaf buffers and leaf clones
     - 1.1
     - 28.6
     - 1.7

Without the two kinds of delay buffers the same tree reached its sinks
between 234 and 336 ps (SPEF). The latest sink of the run
(``tracker_unit.entry[1].physical_q[37]``) carried two of the builder's
delay buffers and two of the balance buffers, 121 ps in all.
The builder inserts its delay buffers to match the gates' tree against the
register tree on its own delay model, and the balance script then took the
latest sink of that tree as its target, so both kinds of delay sat in
front of the latest branches as well as the early ones.

Without delay buffers the latest branches were the egress queues. Each of
their 19 gates drives 114 registers through a subtree of three or four
buffers, 130 to 142 ps from the gate's clock pin (global routes), which
put those registers at 404 to 408 ps while every other sink arrived by
350 ps.

Where the skew came from
------------------------

.. list-table:: Run outline's tree at SS
   :header-rows: 1

   * - Database and parasitics
     - Insertion (ps)
     - Skew (ps)
     - Spread of late arrivals (ps)
   * - after the tree, placement, clock wires on M5
     - 434.4
     - 56.6
     - 35.8
   * - after global routing, global routes
     - 459.2
     - 71.2
     - 55.5
   * - final layout, SPEF
     - 444.6
     - 80.4
     - 65.5

Three parts add up to the skew:

- The balance script moves a subtree only by whole BUFx8 delays (28.8 ps)
  and leaves it where it is once it is within 20 ps of the target, so the
  placed tree kept 35.8 ps of spread.
- The check compares each sink's late arrival with the early one of
  another. The early arrival of the same pin lies 18.4 ps below its late
  one on average (the library's capacitance ranges, summed over 14 to 17
  stages), so even a tree without spread reads about 18 ps.
- Routing moved each sink by its own amount. Against the SPEF, the M5
  estimate was off by -27.5 to +20.4 ps per sink (standard deviation
  5.5 ps) and the global-route estimate by -33.9 to -3.1 ps (5.7 ps). The
  latest sinks after routing were the tracker entries' result registers:
  the net from the root of each entry's gated subtree runs 80 to 210 um on
  M3 to M7, and its wire delay went from 9 to 14 ps (M5 estimate) to 19 to
  32 ps (global routes). The earliest were the registers below
  ``clkbuf_5_0_0_clk_regs`` to ``clkbuf_5_2_0_clk_regs`` and
  ``clkbuf_5_20_0_clk_regs`` and ``clkbuf_5_21_0_clk_regs``, which the
  SPEF put 15 to 25 ps earlier than the M5 estimate, against 1 to 2 ps
  later for the tracker's result registers.

The clock nets of the final layout hold 61.4 mm of wire: 10.9 mm on M2,
21.7 mm on M3, 9.7 mm on M4, 10.3 mm on M5, 4.6 mm on M6 and 4.1 mm on M7.
Nets that drive registers run 68 to 90% on M2 and M3, and their global
routes already use those layers, while the nets that drive only buffers
keep to M4 to M7 apart from the patches at their pins. So the router holds
only the upper nets of the tree to ``MIN_CLK_ROUTING_LAYER``. Even so, the
M5 estimate follows the extracted arrivals best of the placement
estimates tried on the same tree:

.. list-table:: Estimate against the SPEF, per sink
   :header-rows: 1

   * - Clock wire estimate
     - Mean (ps)
     - Standard deviation (ps)
   * - placement, kit average (51 ohm/um)
     - -65.2
     - 13.5
   * - placement, M3
     - -38.6
     - 9.1
   * - placement, M4
     - -18.8
     - 5.8
   * - placement, M5
     - -9.9
     - 5.5
   * - global routes
     - -20.2
     - 5.7

Balancing on global-route parasitics therefore promises no closer result
than balancing after the tree, and the balance stays in
``flow/post_cts.tcl``.

Changes
-------

``flow/pre_cts.tcl`` gives every clock gate whose registers number more
than 16 or spread over more than 30 um a copy beside each group of them
(112 gates, 842 copies). The copies share the gate's clock, enable and test
enable nets. The builder's trees below the gates are then one or two
buffers deep, and their nets stay short. ``flow/clock_balance.tcl`` now:

- removes the builder's delay buffers before it balances (119 in this
  tree, since the builder balances the more numerous gates more finely);
- keeps the arrivals read at the start of a round, where the old script
  read them again after its own insertions and counted those twice;
- takes the median delay of the inserted buffers as the step, not that of
  the first one;
- lets a chain take its latest sink up to a quarter step past the target;
- then sizes each delay buffer (BUFx12f to BUFx4, about 17 to 27 ps) so
  that the sinks below it centre in the window without passing the
  target.

A size swap drops the estimated parasitics of the buffer's nets until the
next estimate. Timed that way, a BUFx8 read 27.9 ps instead of 34.5 ps and
a BUFx4 read 31.0 ps instead of 37.8 ps, so differences against a delay
read before the swap had the wrong sign. The sizing therefore times every
size, the present one included, after a swap and uses only differences.
The full run below was made before that correction.

Results
-------

Figures are at SS with the project's definition. The trials without timing
repair were built from run outline's placed database and globally routed
in a scratch session with the flow's layer settings. Their setup slack
reads the enable nets of the new gate copies before repair (up to 364 ps of
slew), so it is left out.

.. list-table::
   :header-rows: 1

   * - Tree
     - Parasitics
     - Insertion (ps)
     - Skew (ps)
     - Spread (ps)
     - Setup WNS (ps)
   * - run outline
     - placement, M5
     - 434.4
     - 56.6
     - 35.8
     - -7.6
   * - run outline
     - global routes
     - 459.2
     - 71.2
     - 55.5
     - -10.7
   * - run outline
     - SPEF
     - 444.6
     - 80.4
     - 65.5
     - -56.8
   * - run outline's routed tree, both kinds of delay buffers removed and
       balanced again on global routes, delay buffers sized
     - global routes
     - 424.2
     - 55.1
     - 38.9
     - -53.6, not repaired
   * - gates split, builder's delay buffers kept
     - global routes
     - 411.6
     - 57.5
     - 40.9
     - not repaired
   * - gates split, builder's delay buffers removed
     - global routes
     - 389.8
     - 60.2
     - 44.0
     - not repaired
   * - as above, quarter-step reach (the full run's tree)
     - placement, M5
     - 387.3
     - 48.7
     - 28.1
     - not repaired
   * - as above, sizing timed after each swap
     - placement, M5
     - 386.0
     - 47.5
     - 26.0
     - not repaired
   * - as above, sizing timed after each swap
     - global routes
     - 396.2
     - 53.9
     - 34.0
     - not repaired
   * - full run, ``make grt``
     - placement, M5
     - 387.3
     - 48.7
     - 27.9
     - -2.2
   * - full run, ``make grt``
     - global routes
     - 404.0
     - 60.3
     - 42.7
     - -1.6

In the full run the repair after the tree ended at -5.5 ps of setup and
+9.5 ps of hold (run outline: -7.6 and +4.4), and the repair after global
routing at +0.03 ps. The worst sink clock slew at SS fell from 63.9 ps
(``tracker_unit.entry[15].page_q[26]``, global routes) to 43.2 ps. Global
routing left no overflow with 955,022 um of wire (run outline 927,921 um).
The pick loop's registers ``slices[2].slice.ready_q`` and
``scheduler_unit.s3_entry_q[0]`` arrive 9.6 ps apart on global routes (run
outline 13.3 ps).

The tree costs cells. After the tree the design held 91,350 cells against
83,206 in run outline: 842 gate copies, about 1,700 more tree buffers and
8,868 hold buffers against 3,476. The hold repair ran with a 15 ps
margin (the flow's setting of 21e3ac9), where run outline's ran with 10 ps, so the two hold counts do
not compare directly. The clock tree stage took 48 minutes with 4 threads.

Insertion now stays below the plan's 400 ps on placement parasitics and
reads 404 ps on global routes in the full run and 396 ps with the
corrected sizing. In run outline the SPEF came out 20.2 ps
below the global routes on average, which would put the final figure near
385 ps, but that was not measured. The skew does not reach 40 ps. About
19 ps of it is each sink's early-to-late gap, the placed tree keeps 26 to
28 ps of spread, and routing added 8 to 15 ps on global routes, most of
it at the tracker entries' gated registers again. Sizing mostly picked
the slowest size (BUFx4 for 392 of 1,030 delay buffers), so subtrees left
early by the whole-buffer rounds still have too little delay to gain.

Not run
-------

Detailed routing, extraction and sign-off of the new tree, and hold at FF
from this script (the flow's repair reported it met). The sign-off's
equivalence check has not seen the gate copies. The corrected sizing was
timed on placement parasitics and on global routes without timing repair
only, not through ``make grt``. A reach of half a step, which would
leave the sizing more delay to take back, and clock gates that are cloned
in the synthesized netlist instead of before the tree were not tried.
