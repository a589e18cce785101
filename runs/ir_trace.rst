Static drop traced on the layout of run freeze
==============================================

Run ``freeze`` read a static drop of 30.6% on VDD and 24.1% on VSS in its
sign-off. Its final database (``6_final.odb`` of the flow at 462993d) was
analysed again by ``signoff run --only ir``, each time on an unchanged copy of
the database with one or more of the changes below. The grid of M8 and M9 was
otherwise that of run ``freeze``, and the power at TT (133 mW, of which 56 mW
is the macros' estimate) came from the same workload run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD worst, average (mV)
     - VSS worst, average (mV)
   * - run ``freeze``
     - none
     - 214, 32.6
     - 169, 42.8
   * - e1
     - source table regenerated for the 196 x 280 um outline
     - 196, 26.2
     - 168, 35.0
   * - e2
     - e1, with the M9 straps widened from 0.8 to 2.0 um
     - 162, 16.4
     - 142, 21.9
   * - e3
     - e2, with an M3 jumper at every stack column of a rail's neighbours
       (3,602 jumpers, added to the routed copy for the analysis alone)
     - 110, 12.7
     - 87, 18.7
   * - e4
     - e3, with each bump feeding every strap of its net under a 16 um pad
     - 102, 8.6
     - 82, 9.7

Causes found
------------

- The source table of ``signoff/dma_translator.toml`` had been generated for
  an earlier outline and lacked four VDD and three VSS bumps, among them the
  two VDD bumps nearest the tag macros of ways 0 and 1, which read the worst
  drop. The floorplan check now regenerates the table from the database and
  fails when the committed one differs (item ``power_sources``; seen to fail
  with an M9 strap removed).
- A rail under an M8 strap of the other supply loses its stacks along that
  strap. Where the strap ended short of the row, the rail kept a stack or two
  there and got no jumper, since jumpers served only rails with no stack at
  all. The VDD rail at y = 175.23 um was fed at x = 13.7, 28.1 and 193.7 um
  only and read 189 mV at x = 47 um. Rails now get a jumper at every column
  where a neighbour has a stack and they have none.
- The M9 straps were 0.8 um wide on a layer of 0.4 ohm a square, fed at one
  point each. They are now 2.0 um wide, the layer's maximum width.

Still open
----------

In e4, 16,669 VDD and 24,777 VSS pins of 222,338 were over 21 mV (3% of
0.7 V). The worst cells (44 mV on VDD, 43 mV on VSS) sit beside macros. The
worst points overall are the macros: the analysis takes each macro supply pin
as one node on the macro's vertical centre line, joined to the nearest stack,
so a macro's current reaches the straps through the stacks of one M9 column
(in e3, 55 VDD stacks at x = 49.68 um for the tag macro of way 0), and the tag
macros of ways 0 and 1 read 102 mV. A grid strong enough over the macros (M5 straps across
their pins near the centre, or stacks at every strap column over them) has
not been tried.
