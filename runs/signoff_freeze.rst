Sign-off of run freeze
======================

Run ``signoff run signoff/dma_translator.toml -j 13 --record`` (both modes,
SS, TT and FF) on the final layout of run ``freeze`` (``runs/freeze.rst``:
frozen RTL, flow of 462993d, die 196 x 280 um, final stage from the routed
database without the ECO stage).

Verdict: SIGNOFF FAIL after 49 minutes. 20 groups passed; grid, routing, drc,
lvs and electrical failed, and ir, slack and clocks failed on open rows.
Figures are in ``runs/signoff.csv``.

.. image:: final_freeze.png
   :width: 60%

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, placement, design, structure, bench, crossings, macros, coverage, equiv, parasitics, corners, gatesim, power, mutants
     - passed
   * - grid, lvs, routing, drc
     - every item passed but the pending rows of run base's spare supplies,
       supply short and M8/V8 markers, which now match nothing; DRC ran on
       112 of 560 windows, and its 67,900 markers lie in 21 rules that stock
       blocks break too
   * - electrical
     - 79 pins over 0.32 ns of slew at SS (worst 0.371 ns at _075854_/A), 70
       at TT, 76 at FF; the port buffers of scan_out now pass
   * - slack
     - setup -41.1 ps at SS (571 of 29,854 endpoints, TNS -7.9 ns); hold
       -7.8 ps at FF (5 endpoints) and -2.7 ps at TT (1)
   * - sdc, constrained, exceptions, rtl, goals
     - passed
   * - clocks
     - clock slew 100.8 ps at TT against 60 ps on 179 of 14,084 pins
   * - ir
     - static drop 30.6% on VDD (214 mV at lookup_unit.ways[1].tag.macro) and 24.1% on VSS, against 3%

Worst setup path at SS: the pick loop, ``slices[6].slice.picked_q`` to
``slices[13].slice.next[7]``, where the ready term reaches a BUFx6f that
drives 66 loads over 103 ps of wire. Worst hold path at FF:
``egress_unit.read_queue.storage[5].word[100]`` to the scan input of
``tracker_unit.entry[3].requester_q[15]``.

Against run base:

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - freeze
   * - die (um)
     - 180 x 257
     - 196 x 280
   * - cells in the final layout
     - 98,734
     - 88,652
   * - utilization of the L core
     - 61.56%
     - 50.01%
   * - wire (um)
     - 714,563
     - 702,867
   * - setup at SS (ps)
     - -32.6
     - -41.1
   * - hold at FF (ps)
     - -9.3
     - -7.8
   * - signal slew pins over 0.32 ns at SS
     - 121
     - 79
   * - groups failed on the layout itself
     - 8
     - 5 (slack, clocks, ir, electrical, and the stale rows)

The project's own checks on the same layout (``scripts/own_checks.sh``):
utilization 50.01% (fail, 52% +- 1), SLVT 10.39%, spares 2.42% and 26.2 um,
clock insertion 510.1 ps and skew 205.7 ps (fail), scan shift 8 of 8 chains,
reset X-check passed. The flow's own drop analysis with default feeds read a
worst VDD drop of 90.2% and an average of 1.7% (not traced; sign-off's ir
group uses the bump points).
