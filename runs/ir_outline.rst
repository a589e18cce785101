Static drop and the die's height
================================

Run ``hooks`` failed the sign-off's drop check on VSS at 3.20% (22.4 mV at
``lookup_unit.ways[1].data.macro``, 110.85, 264.86 um) with VDD at 2.25%.
Its drop map (``ir/VSS.voltage.csv`` of the sign-off) was read in 10 um
bins. The drop rose toward the north edge east of x = 90 um, to 18 to 22 mV
over ways 0 and 1 of the north cache group, while the west edge, also far
from a VSS bump, stayed at 10 to 13 mV.

Cause
-----

The VSS bumps lie at x, y = 37.5 + 50k um. On the 287.43 um die the north row
of them (y = 287.5 um) fell 0.07 um outside the block, and the bump at
(137.5, 237.5) um lies in the notch, so the VSS grid had 16 bumps against
VDD's 22, and the northeast macros were 36 um from the nearest one.

The sign-off also charges each macro more than the requirement does. The
locked ``macro_mw`` figures are added to each macro's own Liberty power at the
workload, so a 256x64 data macro draws 5.28 mW (2.28 mW of model power and
the 3 mW estimate), a tag or slot-context macro 4.28 mW and an intake
register file 6.43 mW: 119.4 mW for the 24 macros against the requirement's
56 mW. That stands in ``signoff/pending`` (``limits_macro_power``). The
grid is sized for the sign-off's figure.

Trials
------

``scripts/ir_trial.tcl`` ran openroad's own drop analysis on floorplan
databases, with the cells of run ``hooks``' final layout put at their
places, each instance at its figure from the sign-off's
``power/instances.tsv``, and the grid fed at the points that
``scripts/power_sources.tcl`` gives for each floorplan. The cells that the
flow adds after the floorplan (about 24,000, clock tree, repair and fill)
are left out, so the figures are a trend. On run ``hooks``' own floorplan
the trial read 22.0 mV where the sign-off read 22.4 mV.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - VSS worst (mV, %)
     - where
     - VDD worst (%)
   * - run ``hooks`` (200.48 x 287.43 um)
     - 22.0, 3.14
     - ways[1] data macro
     - 2.15
   * - tag and data macros of the east pairs swapped
     - 23.7, 3.38
     - ways[1] tag macro, next to the notch
     - not run
   * - north group 12 um west
     - 21.8, 3.12
     - ways[1] tag macro
     - 2.16
   * - north group 20 um west
     - 19.7, 2.81
     - ways[1] tag macro
     - 2.20
   * - die 287.70 um, macros in place
     - 16.0, 2.29
     - ways[5] tag macro (south group); ways[1] data macro 14.9
     - 2.16
   * - die 287.70 um, north group 8 um west
     - 14.1, 2.01
     - not read
     - 2.74

With the requirement's 56 mW of macro power in place of the sign-off's
figure, the 287.70 um die read 8.3 mV (1.19%) on VSS.

Fix
---

The die is one row taller, 200.48 x 287.70 um (57,678 um2 under the locked
57,700 um2), which brings the north row of VSS bumps over the block (63 VSS
source points against 56) and leaves the macros where the floorplan scripts
put them. Moving the north group west was left out: it helped VSS less and
cost VDD 0.6 points with the taller die. The source table of both sign-off
configurations was written again from the new floorplan database.
