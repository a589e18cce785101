Run clock_vt: sign-off of A0
============================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at 5eaa7b9 ran
``signoff run signoff/dma_translator.toml -j 8 --record`` (signoff 1.6d) on
the final database of run ``clock_vt`` (``runs/clock_vt.rst``), with the
hand-off views of the same database committed in ``views/a0``, so that
``rebuilt`` compared them. Its figures are the A0 rows of
``runs/signoff.csv``. The verdict lines, as printed:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  crossings    7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  grid         7 of 7 items passed, 326 s
   PASS  power        4 of 4 items passed, 450 s
   PASS  parasitics   3 of 3 items passed, 694 s
   PASS  electrical   13 of 13 items passed, 695 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  slack        42 of 42 items passed, 698 s
   PASS  corners      11 of 11 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 770 s
   PASS  macros       19 of 19 items passed, 1290 s
   PASS  rtl          6 of 6 items passed, 1338 s
   PASS  routing      6 of 6 items passed, 1390 s
   PASS  drc          3 of 3 items passed, 1413 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  clocks       16 of 16 items passed, 1863 s
   PASS  constrained  19 of 19 items passed, 1863 s
   PASS  exceptions   3 of 3 items passed, 1863 s
   PASS  sdc          21 of 21 items passed, 1864 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dma_translator: 29 passed; not applicable: frozen, antenna, levels, faults, record

Main items, with run release's beside them:

.. list-table::
   :header-rows: 1

   * - Item
     - Run release
     - Run clock_vt
   * - setup at SS, func
     - +7.11 ps
     - +17.07 ps, ``iommu_req_ready`` to ``registers.xlate_req_count[31]``
   * - hold at FF, func and shift
     - +4.52 ps
     - +5.62 ps, ``slices[42].slice.head_q[0]`` to the scan input of
       ``slices[42].slice.head_dir_q``
   * - signal slew, worst
     - 0.2808 ns at SS
     - 0.281 ns at SS against 0.32 ns
   * - clock slew at TT, worst
     - 27.5 ps
     - 24.8 ps against 60 ps
   * - mean register arrival of clk at SS, and port skew
     - 423.1 ps, 22.8 ps
     - 373.1 ps, 21.1 ps against 62.5 ps
   * - static drop
     - 2.40% on VSS, 2.28% on VDD
     - 2.42% on VSS (17.0 mV), 2.30% on VDD (16.1 mV), against 3%
   * - power at TT, workload
     - 142.4 mW
     - 146.7 mW, of which 119.4 mW in the macros, 19.4 mW in the clock
       network and 4.0 mW of leakage
   * - routing, DRC, LVS, equivalence
     - passed
     - 0 violations, 0 deck markers, clean, 13,868 registers and 323 outputs
       proved
   * - placed cells, wire
     - 87,862 cells, 758,565 um
     - the same
   * - coverage, mutants
     - 99.7%, 99.2%; 27 of 30 and 20 of 20
     - the same

The worst paths are in ``runs/clock_vt_paths.rst``.

Own checks
----------

``scripts/own_checks.sh`` on the same database, from the same ``make
signoff`` (``summary.txt``):

::

   check	verdict	figure	limit
   utilization	PASS	52.31%	52.0+-1.0%
   slvt_share	PASS	20.56%	28.0%
   spares	PASS	2.02%	2.0%
   spare_reach	PASS	26.6um	30.0um
   clock_insertion	PASS	379.9ps	400.0ps
   clock_skew	FAIL	64.6ps	40.0ps
   scan_shift	PASS	8 of 8 chains	8 chains
   xcheck_reset	PASS	800 samples, controller 0 ready in 542	no unknown control output

The clock insertion, 379.9 ps at ``slices[0].slice.next[2]``, now meets the
plan's 400 ps. The skew, 64.6 ps from the earliest sink (an egress
write-queue register at 315.3 ps), still misses the plan's 40 ps and stays
listed in ``signoff/pending``. The sign-off's own figure
``clock_skew_ns`` reads 47.9 ps (52.7 ps in run release). The SLVT share rose from
11.76% to 20.56% of the cells with the 7,728 clock cells, against the
requirements' 28%.
