Clock tree of the first full pass
=================================

Run ``make final NUM_CORES=8`` from a clean build on commit 9e16cdf (RTL of
6fe98af, RINGS = 48). The clock tree stage took 38.5 minutes, 34 of them in
repair.

The tree is built by the stock builder with LVT buffers (BUFx4, BUFx8,
BUFx12) and clock wires estimated on M5. ``flow/pre_cts.tcl`` takes the 28
macro clock pins off the clock net, and ``flow/macro_clocks.tcl`` hangs each
macro on the nearest leaf that drives registers, at most two macros a leaf.
``flow/post_cts.tcl`` then reads the port budgets again against the built
tree and repairs setup and hold at the slow and fast corners.

Where the clock arrives
-----------------------

The builder gives the 668 clock gates a tree of their own and balances it
against the register tree with 66 delay buffers. Each gate's own subtree is
two buffer levels deep, even for six flops, so a gate's clock pin is reached
150 to 250 ps before the registers it gates. Register clock pins at SS, with
placement parasitics, by 25 ps bin (lower edge)::

   kind            425   450   475   500   525   550
   ungated           -     1  2876   342    13     1
   gated           195  5281  4192   780     -     -
   spare flops       -     -   169   147     6     -
   macros            -     -     -     2    15     7

The project's script (``scripts/layout_checks.tcl``, kit's average clock
wire resistance) reads 561 ps of insertion and 160 ps of skew over registers
and macro clock pins together, against the plan's 400 ps and 40 ps. The
latest sinks are the cache data macros, which sit on a leaf behind up to
20 um of wire.

Three other settings were built on the placed database of the last session
and timed before repair, to choose the tree:

.. list-table::
   :header-rows: 1

   * - Builder setting
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Spread of register arrivals (ps)
   * - stock (kept)
     - -290.6
     - -98.3
     - 425 to 550
   * - ``-no_insertion_delay``
     - -107.8
     - -159.9
     - 325 to 525, ungated early
   * - gated nets under 13 sinks left unbuffered (``-clk_nets``)
     - -212.0
     - -103.5
     - not measured
   * - clusters of 30 sinks, 60 um
     - -324.9
     - -194.4
     - not measured

Only the stock tree keeps gated and ungated registers within one band. Its
setup misses end on clock gate enables, which lose the early gate clock.

Repair
------

.. list-table::
   :header-rows: 1

   * - Figure
     - before repair
     - after repair
   * - setup WNS at SS
     - -290.6 ps (678 endpoints, 97 of them gate enables)
     - -1.7 ps
   * - hold WNS at FF
     - -98.3 ps (9,317 endpoints)
     - -26.7 ps
   * - buffers inserted
     - 
     - 77 for setup, 13,235 for hold
   * - cells
     - 
     - 89,445

Most hold misses were scan paths between neighbours on different branches:
the flow leaves ``scan_en`` free, so shift paths are timed and repaired in
the flow. Repair stopped with RSZ-0064 and left misses of up to 27 ps, all on
scan inputs of ``tracker_unit.completion``::

   tracker_unit.completion[23]$_DFFE_PP_/SI   -26.71
   tracker_unit.completion[49]$_DFFE_PP_/SI   -22.06
   tracker_unit.completion[47]$_DFFE_PP_/SI   -19.74

Not done: the chains were stitched by location at placement and were not
reordered along the tree's leaves, which would remove most of the 13,235
hold buffers. The tree's trunk layers are set for routing (M6 and M7 for
nets that reach no register) and are read in the routing record.
