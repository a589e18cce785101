Sign-off of run mask
====================

Run ``signoff run signoff/dma_translator.toml -j 10 --record`` (both modes,
SS, TT and FF) on the final layout of run ``mask`` (``runs/mask.rst``: RTL of
d57ffbc, flow of 173f2db, die 192 x 275 um, final stage from the routed
database without the ECO stage).

Verdict: SIGNOFF FAIL after 37 minutes. 23 groups passed; drc failed, and
ir, slack, clocks and electrical failed on open rows. Figures are in
``runs/signoff.csv``.

.. image:: final_mask.png
   :width: 60%

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, placement, size, structure, design, crossings, equiv, bench, grid, coverage, parasitics, corners, lvs, power, macros, routing, gatesim, mutants, rtl, exceptions, constrained, sdc, goals
     - passed
   * - drc
     - 21 markers of rule V2.S.1 (V2 spacing on parallel M3 tracks) at
       x = 13.07 um, where rail jumpers meet the stacks of the first VDD strap
       column; stock blocks have none
   * - slack
     - setup -96.0 ps at SS (757 of 29,930 endpoints, TNS -31.5 ns), the pick
       loop from ``slices[46].slice.picked_q`` to ``slices[10].slice.next``;
       hold -6.3 ps at FF on one scan input, in both modes
   * - electrical
     - 49 pins over 0.32 ns of slew at SS (worst 0.389 ns), 28 at TT and FF
   * - clocks
     - clock slew 101.6 ps at TT on 6 of 14,119 pins (179 in run ``freeze``)
   * - ir
     - 12.9% on VDD (90.2 mV at ``lookup_unit.ways[1].tag.macro``) and
       12.0% on VSS (84 mV at ``lookup_unit.ways[1].data.macro``), against
       30.6% and 24.1% in run ``freeze``

Own checks (``scripts/own_checks.sh``, 2 threads) on the same layout:
utilization 54.52% (fail, 52 +- 1%), SLVT 10.29%, spares 2.17% with a
reach of 25.6 um, clock insertion 447.6 ps and skew 103.7 ps at SS (fail,
400 and 40 ps), scan shift 8 of 8 chains, reset X-check passed. The first
run of these checks failed the scan shift on every chain, since the check
had no model of the ICGx2 clock gate that the tree now uses; with the
model added (f5d5f0b) it passed, and ``tests/scan_shift_fails.sh`` caught a
chain cut at ``egress_unit.read_queue.storage[4].word[94]`` on this netlist.
