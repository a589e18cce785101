Clock tree for the load: study at placement
===========================================

Run ``release``'s placed database (``3_place.odb`` of f72a9a3, the same RTL,
floorplan and placement scripts) was given a new clock tree in a scratch
build folder, one variant at a time, through the flow's tree stage with its
own ``CTS_ARGS`` and a study hook in place of ``flow/post_cts.tcl``: the
spare, macro, gate, leaf and balance scripts, no timing repair. Arrivals
are late rising arrivals at SS from the tree stage's own estimate (clock
wires on M5), over the 14,090 register and macro clock pins, and are only
good for comparing variants: on run ``release`` the same estimate read the
latest sink at 494.9 ps where the sign-off's extraction read 432.8 ps.

Why the tree was so large
-------------------------

The builder makes a tree for every clock net that it is given, and each
tree starts with the root buffer. Without a list of nets it builds the
1,497 gated nets (668 gates and their copies) as well as the port's, so
each gate's registers, as few as five, hung below a BUFx24 root and often a
second BUFx24 level (4,222 BUFx24 in run ``clock_vt``). The builder also
treats the clock gates as macros, puts them on a tree of their own, and
balances the gates' clock pins against the registers' clock pins, so the
gated registers came one gate delay and two buffer levels late, and the
balance script then delayed everything else to them (1,330 delay buffers,
sinks from 339.8 to 494.9 ps before balancing).

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Settings
     - Clock cells
     - Before balancing (ps): p10, median, p90, latest
     - After balancing (ps): earliest, latest
   * - v3
     - gated nets built, BUFx4f root, SLVT buffers
     - 7,448
     - 
     - 360.7, 384.7
   * - v1
     - port nets only (``-clk_nets {clk cfg_clk}``), gates drive their
       registers, leaves of 10 within 15 um
     - 3,579
     - 326.1, 333.9, 342.8, 415.3
     - 388.6, 414.4
   * - v2
     - v1 with each gate moved up to its leaf buffer's input
     - 
     - 
     - 516.2, 539.3
   * - v4
     - v1 with leaves of 20 within 30 um
     - 1,895
     - 324.8, 338.5, 354.4, 393.9
     - 
   * - v8
     - v4, spare flops on functional leaves within 20 um, macro buffers fed
       beside the nearest leaf
     - 1,893
     - 324.9, 338.9, 354.2, 382.6
     - 
   * - v11
     - v8 with trunk repeaters every 60 um
     - 1,885
     - 304.7, 322.8, 336.4, 366.4
     - 
   * - v12
     - v11, balanced
     - 3,079
     - 
     - 328.4, 354.3
   * - v10
     - v8 with trunk repeaters every 30 um
     - 
     - 335.9, 349.8, 363.8, 392.2
     - 

Building the port nets alone (v1) halved the clock cells and took 40 ps
off the balanced tree's estimate against the gated trees in SLVT (v3), but
its latest sinks were outliers: spare-flop clusters on leaves of their own
at the end of long wires (413 ps) and macro clock buffers fed 50 to 100 um
from their driver. Moving the spare flops onto nearby functional leaves
and feeding each macro buffer beside the nearest leaf (v8) took those in,
and trunk repeaters every 60 um (v11) moved the whole distribution about
17 ps earlier. Moving gates up a level (v2) overloaded the upper nets, and
moving late leaves up a level, tried in the first trial, did the same
(the balance target went from 353.7 to 456.1 ps), so neither was kept.
The remaining latest sinks are spare flops more than 20 um from any
functional leaf (``spare_r6c0``, ``spare_r7c0``, ``spare_x0``).

The tree of the flow is v12: ``flow/cts.mk``, ``flow/pre_cts.tcl``,
``flow/clock_spares.tcl``, ``flow/macro_clocks.tcl``,
``flow/clock_gates.tcl`` (each gate sized from x2 to x5 by its slew),
``flow/clock_leaves.tcl`` and ``flow/clock_balance.tcl``, every cell in
SLVT. Balancing still adds about 1,200 delay buffers, since the median
sink sits 30 ps before the latest.

Clock gate enables
------------------

In run ``release`` the repair after the tree stood at -53.4 ps on an egress
queue clock gate's enable for about 600 passes. The first trial of the new
tree showed why: its worst path before the repair, -268.3 ps, ended at the
enable of a clock gate copy (``tracker_unit.entry[10].request_gate.gate_split7``),
driven by an INVx1 that fed 15 copies over 41.8 fF at a 489 ps slew, 275 ps
from the inverter to the gates, with a library setup time of 113.9 ps at
that slew. ``flow/pre_cts.tcl`` makes the copies after placement, whose
repair had sized the enable for the one gate, and nothing repaired the net
again before the repair after the tree. ``repair_design`` right after the
split (299 buffers in the rehearsal) took that path to -129.2 ps on the
same placement, and the rehearsal's repair after the tree started at
-186.4 ps and ended at +0.149 ps in 1,182 s, against 5,243 s in run hooks
and about 6,000 s in run release.
