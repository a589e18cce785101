Outline for the rebuilt clock tree
==================================

The old tree's BUFx24 cells and delay buffers held about 2,000 um2 of the
14,057 um2 of standard cells in run ``clock_vt``, so the tree of
``runs/tree.rst`` takes the L core of the 200.48 x 287.70 um die well under
52%. The height stays at 287.70 um, since the north row of VSS bumps must
lie over the block, and the width is derived again.

Width for 52%
-------------

The trial ran the tree stage of the new flow (commit 4535df3, with the
enable repair of the clock gate copies) on run ``release``'s placed
database in a scratch build folder, 7 threads. The stage took 40 minutes,
its repair 1,755 s (setup to +0.135 ps, 2,617 hold buffers, hold +7.54 ps
after the stage's detailed placement), and the own layout checks on its
database read:

::

   CHECK utilization FAIL figure=47.68% limit=52.0+-1.0%
     utilization: cells 11800, taps 276, macros 11146, total 23223 um2 over an L core of 48708 um2
     utilization: 52.0% outline at a height of 287.70 um: die 183.93 x 287.70 um, L core 44659 um2

With 100 um2 more for the repair at global routing (run ``release`` added
268 hold buffers there), 52% gives a width of 184.72 um. The trial's
global routing was stopped, and the rehearsal (``runs/rehearsal.rst``) was
started at that width instead, as a trial through global routing on the
outline itself. Its tree stage read 51.94% (11,872 um2 of cells, 2,498
hold buffers, L core 44,837 um2), and global routing added 184 hold
buffers.

Static drop
-----------

The drop was read with ``scripts/ir_trial.tcl`` on each floorplan, with
the standard cells at the places of a placed database, each drawing its
power from run ``clock_vt``'s sign-off (``power/instances.tsv``) and each
macro the locked figure on top of its model's, fed at the points that
``scripts/power_sources.tcl`` gives for that floorplan. The cells that the
tree and repair add are missing, so the figures are a trend: on the old
outline the trial read 0.13 to 0.14 points under the sign-off.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Placement
     - VDD
     - VSS
     - Worst point
   * - 200.48 x 287.70
     - run clock_vt, final
     - 2.16%
     - 2.29%
     - intake macros (VDD), sign-off 2.30% and 2.42%
   * - 184.72 x 287.70
     - rehearsal, placed
     - 4.04%
     - 2.53%
     - ``lookup_unit.ways[1].data.macro`` on VDD, 28.3 mV
   * - 187.60 x 287.70
     - its own, placed
     - 2.75%
     - 1.86%
     - intake macros on VDD, 19.3 mV

At 184.72 um the notch starts at x = 110.81 um, so the VDD bump column at
x = 112.5 um falls inside it and the north cache group, which stands
against the notch, is fed from the column at 62.5 um; the VSS column at
187.5 um falls off the die. 187.60 um is the narrowest width that keeps
both columns (notch from 112.54 um), and it is the outline from ba1dc12.
The power source lines of both sign-off configurations were regenerated
for it.

Checks on the 187.60 um placement
---------------------------------

The floorplan check passed all 17 items: utilization 49.4% placed,
channels 10.08 um at the narrowest, 84 M9 and 129 M8 straps, the source
lines matching the grid, scan chains of 2,004 to 2,005 flops and 85, and
the 12 hook cells. The L core is 45,551 um2; with the rehearsal's cell
area at the tree stage it stands at 51.1%, inside 52 +- 1% with about
0.1 point to spare, and the final figure is open until a full build.

The tree stage at 187.60 um (6 threads, beside the rehearsal's routing)
did not converge: its setup repair started at -228.1 ps on a clock gate
copy's enable, reached -17.4 ps by pass 450, and then stood at -53.7 to
-58.6 ps on ``slices[7].slice.next[4]`` in the pick loop from about pass
490 until it was stopped at pass 960, where the same stage at 184.72 um
ended at +0.149 ps after 1,182 s. Its area after the hold repair was
therefore not read. Built again without the repair from the same two
placements (4 threads each), the trees read the pick loop's worst path at
-30.9 ps at 187.60 um (269 of the slices' 432 ``next`` endpoints short)
and -33.9 ps at 184.72 um (362 short), and the worst path overall, a
clock gate copy's enable in the tracker, at -172.1 and -187.3 ps. The
187.60 um placement was no harder, so the stall came from the repair's own
moves, which took the loop from -17.4 to -53.7 ps at one pass; whether the
tree stage converges at 187.60 um is open.
