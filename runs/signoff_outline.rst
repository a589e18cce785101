Sign-off of run outline
=======================

Run ``signoff run signoff/dma_translator.toml -j 10 --record`` (both modes,
SS, TT and FF) on the final layout of run ``outline`` (``runs/outline.rst``:
RTL of d57ffbc, flow of 0ed49d6, die 196 x 281 um, final stage from the
routed database without the ECO stage).

Verdict: SIGNOFF FAIL after 26 minutes. 23 groups passed. Of the two that
failed, drc and electrical failed only because their pending rows
(V2.S.1 beside the rail jumpers, signal slew) no longer matched a miss; the
rows were removed and ``signoff run --only electrical,drc`` was run again
on the same layout (see below). ir, slack and clocks failed on open rows.
Figures are in ``runs/signoff.csv``.

.. image:: final_outline.png
   :width: 60%

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Run ``mask``
   * - lock, size, structure, placement, design, bench, crossings, equiv, grid, coverage, parasitics, corners, lvs, power, macros, gatesim, routing, constrained, exceptions, sdc, mutants, rtl, goals
     - passed
     - passed
   * - drc
     - no marker beyond the rules that stock blocks break (116 of 580
       windows)
     - 21 markers of V2.S.1
   * - electrical
     - no pin over the slew limit
     - 49 pins over 0.32 ns at SS
   * - slack
     - setup -56.8 ps at SS (566 of 29,936 endpoints, TNS -9.6 ns); hold
       -0.12 ps at FF on one macro data input, in both modes
     - -96.0 ps (757 endpoints), hold -6.3 ps
   * - clocks
     - clock slew 60.9 ps at TT against 60 ps on 4 of 14,125 pins
     - 101.6 ps on 6 pins
   * - ir
     - 13.98% on VDD (97.9 mV at ``lookup_unit.ways[0].tag.macro``) and
       10.95% on VSS (76.6 mV at ``lookup_unit.ways[1].data.macro``)
     - 12.9% and 12.0%

The worst setup path runs from ``slices[2].slice.ready_q`` to
``scheduler_unit.s3_entry_q[0]``::

   466.6  466.6   clock network delay (propagated)
   160.4  627.0 ^ slices[2].slice.ready_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   slew 261.6, 20.2 fF
    70.5  982.0 ^ _068089_/Y (AOI21x1_ASAP7_75t_SL)                          slew 162.3, fanout 11
   389.7 1639.7   clock network delay (propagated)
                -56.8   slack (VIOLATED)

A single-drive flop drives 20 fF of round-robin tree, and the capture clock
arrives 77 ps before the launch clock. The same 73 to 77 ps of clock skew
between slices stood in the pick loop after global routing (-10.7 ps
there, launch 493.7 ps, capture 420.8 ps).

Own checks (``scripts/own_checks.sh``, 2 threads) on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
     - Limit
   * - utilization
     - pass
     - 52.46%
     - 52 +- 1%
   * - SLVT share
     - pass
     - 10.41%
     - 28%
   * - spares
     - pass
     - 2.19%, 26.3 um reach
     - 2%, 30 um
   * - clock insertion at SS
     - fail
     - 444.5 ps
     - 400 ps
   * - clock skew at SS
     - fail
     - 80.4 ps
     - 40 ps
   * - scan shift
     - pass
     - 8 of 8 chains
     - 8 chains
   * - reset X-check
     - pass
     - 800 samples
     - no unknown control output
