Sign-off of the first full pass
===============================

Run ``signoff run signoff/dma_translator.toml -j 6 --record`` (both modes,
SS, TT and FF) on the final layout of run ``base``: RTL of 6fe98af, flow
scripts of 1c56011, detailed routing as in ``route_base.rst``. The ECO stage
stopped on RSZ-0074 (rebuffering from global routes that a routed database
read back does not hold whole), so the final stage was run from the routed
database without it (``make`` steps do-finish and do-gds). ``flow/eco.tcl``
now repairs setup without rebuffering; it has not completed a run.

Verdict: SIGNOFF FAIL. 20 groups passed; grid, routing, ir, drc, lvs, slack,
clocks and electrical failed. Every failure is now a row in
``signoff/pending``. Figures are in ``runs/signoff.csv``.

.. image:: final_base.png
   :width: 60%

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, placement, structure, design, crossings, equiv, rtl, parasitics, corners, coverage, power, macros, bench, gatesim, exceptions, constrained, sdc, mutants, goals
     - passed
   * - slack
     - setup -32.6 ps at SS (362 of 29,860 endpoints, TNS -3.49 ns); hold -9.3 ps at FF (41 endpoints), -0.8 ps at TT (2)
   * - clocks
     - clock slew 112.4 ps at TT against 60 ps on 167 of 14,090 pins
   * - electrical
     - slew over 0.32 ns on 121 pins at SS (worst 0.374 ns); scan_out[0] and scan_out[7] unbuffered
   * - grid, ir
     - 4,162 supply pins of spare gates and ties on no net; ir cannot count their current
   * - lvs, routing
     - VDD shorted to VSS on M8, first at (6.480, 2.970) um
   * - drc
     - M5.W.3 64, M8.L.1 2, M8.S.1 316, V8.S.1-2 2,577, V8.W.1 2,212 markers on 94 of 468 windows

Worst setup paths at SS (ps)::

   -32.6  lookup_unit.s6_ring[1] -> slices[6].slice.next[0]
   -31.9  lookup_unit.s6_ring[1] -> slices[2].slice.next[0]
   -28.8  lookup_unit.s6_ring[1] -> slices[14].slice.next[3]
   -28.8  lookup_unit.s6_wait_q[1] -> egress_unit.read_queue.data_q[62]

Worst hold paths at FF (ps), all into scan inputs::

   -9.3  tracker_unit.request_word[22] -> tracker_unit.entry[11].physical_q[11]/SI
   -7.8  tracker_unit.completion[35] -> tracker_unit.entry[10].physical_q[30]/SI

The final layout has 98,734 cells, 61.56% of the L core (38,977 um2; cells
and taps 12,847 um2, macros 11,147 um2), 8.3% SLVT, 714,563 um of wire, and
134.5 mW in sign-off's power estimate. The flow's own drop analysis
(default feeds) read 12.1% worst and 0.12% average on VDD.

Causes found: the spare gates and ties are dont_touch, which global_connect
skips (``flow/spares.tcl`` now connects them); pdngen put 1,020 rail stacks
whose M8 pad lands on the other supply's M8 strap (``flow/pre_detail_route.tcl``
now removes them; on the floorplan database it found 1,020). Neither fix has
run in the flow. The DRC markers in the M8 and V8 arrays are not traced yet.

Own checks (``scripts/own_checks.sh``) on the same layout: utilization
61.56% (fail), SLVT 9.06%, spares 2.30% of cell area and 26.2 um reach,
clock insertion 500.6 ps and skew 147.4 ps (fail), scan shift through all
eight chains passed.
