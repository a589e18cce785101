Static drop with the M8 mesh over the macros
============================================

Run ``outline`` read a static drop of 97.9 mV (13.98%) on VDD at the tag
macro of way 0 and 76.6 mV (10.95%) on VSS at the data macro of way 1, against
21 mV (3% of 0.7 V). Its final database was analysed again by
``signoff run --only ir``, which also rebuilds the power figures it needs, on
copies with the grid changed. A changed grid was built in a scratch session
from the floorplan database and copied into the routed database in place of
the old supply wiring, and the rail jumpers were placed again. New supply
shapes overlap signal wires there, which the analysis does not see. The power
(138 mW at TT, 0.7 V) is the same in every trial.

Cause
-----

The analysis joins each macro supply pin to one node, tied to the centre of
every pin shape, and the macro current reaches the grid through the stacks on
the M4 pin stripes under each M9 strap of its net. The stacks were not the
limit. pdngen keeps the M8 straps of other grids off the area of a macro grid,
so it cut the mesh at every macro and its halo (built without the macro grid,
the mesh ran across). Over the north cache group (x 45 to 117 um,
y 195 to 280 um) the M9 straps were joined to nothing for 84 um and fed from
the group's south edge alone. The tag macros draw 6.1 mA and have one VDD strap
each (x = 49.08 um for way 0), so the current of ways 0 and 2 ran 63 um along
one 2.0 um strap of 0.2 ohm/um. With the resistance of M9 set near zero the
worst VDD drop fell from 97.9 to 12.7 mV; with that of M8 set near zero it fell
only to 83.8 mV.

Fix
---

``flow/pdn.tcl`` builds the core grids (rails, M9 straps and the M8 mesh) with
pdngen first, then resets pdngen, declares the built shapes as an existing grid
and defines the macro grid, which the flow's own pdngen call then builds
against the finished straps. The mesh then runs across the macros (``ir_1``).
pdngen leaves out a macro stack that would come too close to an M8 strap of the
other supply, which cost half the macro stacks with 0.8 um straps, and the east
half of the north group, far from the VSS bumps (the bump at 135, 237.5 um lies
in the notch), still read 28.4 mV on VSS. The M8 straps were therefore narrowed
to 0.48 um, below the width at which the technology LEF asks for 0.5 um of
spacing, and the M9 straps went from 2.0 um at 7.2 um to 1.2 um at 4.4 um,
which keeps about the same M9 metal and puts more straps over each macro and
under each bump. Every macro now has two or more straps of each supply over
it, except the VSS straps of the tag macros of ways 1, 3, 5 and 7 (one each),
and each bump pad covers three or four straps of its net. The source table of
``signoff/dma_translator.toml`` was written again by
``scripts/power_sources.tcl`` from the new floorplan (76 VDD and 56 VSS points,
against 50 and 37).

Trials
------

Trials marked replica ran the sign-off's own drop script (copied from its
``ir`` folder) on the sign-off's exported database, with the same power and
sources. On the unchanged grid their figures matched the sign-off's to
0.1 mV.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD worst, average (mV)
     - VSS worst, average (mV)
   * - ``ir_0``
     - none (run ``outline``)
     - 97.9, 7.27
     - 76.6, 7.28
   * - replica
     - M8 bridged across each macro between the nearest straps of its net,
       on the routed database
     - 14.5, 3.60
     - 23.2, 4.40
   * - ``ir_1``
     - M8 mesh built before the macro grid, straps unchanged
     - 17.5, 3.52
     - 28.4, 4.63
   * - replica
     - as ``ir_1``, M8 0.48 um at 3.6 um
     - 14.5, 3.28
     - 22.3, 4.12
   * - replica
     - as ``ir_1``, M8 0.48 um at 2.4 um
     - 15.6, 2.89
     - 25.5, 3.93
   * - replica
     - as ``ir_1``, both layers at 6.0 um
     - 29.4, 2.91
     - 22.1, 3.61
   * - replica
     - as ``ir_1``, M9 at 6.0 um, M8 0.48 um at 3.0 um
     - 20.6, 2.73
     - 17.5, 3.51
   * - replica
     - M9 1.2 um and M8 0.8 um at 4.4 um, mesh cut at the macros as before
     - 77.8, 5.74
     - 60.8, 6.22
   * - replica
     - as ``ir_1``, M9 1.2 um at 4.4 um, M8 0.48 um at 3.6 um
     - 14.6, 3.16
     - 17.0, 4.19
   * - ``ir_2``
     - as ``ir_1``, M9 1.2 um and M8 0.48 um, both at 4.4 um (the fix)
     - 15.7, 3.58
     - 19.5, 5.05

In ``ir_2`` the worst VDD point is the intake macro of bank 0 (low half),
and the worst VSS point is a cell in the top row of the channel between the tag
and data macros of way 1. No pin reads more than 21 mV, against 10,466 VDD and
5,228 VSS pins in ``ir_0``, and the worst cell on VDD reads 11.8 mV, against
34.7 mV before. The sign-off read 1.7 mV more on VSS than the replica of the
same grid (17.8 mV), whose power came from the old layout's extraction::

   Worstcase IR drop: 1.57e-02 V      (VDD)
   Percentage drop  : 2.25 %
   Worstcase IR drop: 1.95e-02 V      (VSS)
   Percentage drop  : 2.79 %

Cost
----

The new grid adds 668 rail jumpers on M3 (5,220 against 4,552 placed on the
old grid) and about half again as many rail stacks, whose landings are
narrower. The table gives the share of each layer's track length, across the
core outside the notch, that the supply shapes cover, each shape grown by the
layer's spacing and half a wire width. The mesh over the macros itself is on
M8 and takes no signal track.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Old grid
     - New grid
   * - M3
     - 5,384
     - 1.15%
     - 1.60%
   * - M4
     - 5,805
     - 1.17%
     - 1.61%
   * - M5
     - 4,037
     - 11.91%
     - 10.90%
   * - M6
     - 4,354
     - 12.73%
     - 11.83%
   * - M7
     - 3,028
     - 1.85%
     - 2.70%

The floorplan stage builds the new grid without error, but its power-grid step
takes 213 to 261 s and 6.8 GB, against 61 s and 1.2 GB before. On the placed
database the floorplan check passed all 16 items, among them ``supply_stacks``
(25,146 landings on M8, none within 60 nm of a strap) and ``power_sources``.

Not checked
-----------

The new grid has not been through routing and a full sign-off, so its DRC
(M8 spacing beside the stack landings), routing and timing are open, and the
drop figures above rest on the old signal wiring. The row
``dma_translator:ir`` stays in ``signoff/pending`` until a rebuilt layout
passes.
