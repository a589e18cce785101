Run release: sign-off of A0
===========================

``signoff run signoff/dma_translator.toml -j 8 --record`` (signoff 1.6d) on
the final database of run ``release`` (``runs/release.rst``), with the
hand-off views of the same database copied into ``views/a0`` before the run,
so that ``rebuilt`` compared them. Its figures are the A0 rows of
``runs/signoff.csv``. The verdict lines, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  crossings    7 of 7 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 355 s
   PASS  power        4 of 4 items passed, 584 s
   PASS  parasitics   3 of 3 items passed, 730 s
   PASS  electrical   13 of 13 items passed, 731 s
   PASS  slack        42 of 42 items passed, 733 s
   PASS  corners      11 of 11 items passed, 733 s
   PASS  gatesim      24 of 24 items passed, 898 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  macros       19 of 19 items passed, 1044 s
   PASS  routing      6 of 6 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  rtl          6 of 6 items passed, 1642 s
   PASS  constrained  19 of 19 items passed, 2147 s
   PASS  clocks       16 of 16 items passed, 2147 s
   PASS  exceptions   3 of 3 items passed, 2147 s
   PASS  sdc          21 of 21 items passed, 2147 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dma_translator: 29 passed; not applicable: frozen, antenna, levels, faults, record

Main items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup at SS, func
     - +7.11 ps, ``iommu_req_ready`` to ``registers.xlate_req_count[31]``
   * - hold at FF, func
     - +4.52 ps, ``intake_unit.s1_address[3]`` to an SRAM write-data pin
   * - signal slew, worst
     - 0.2808 ns at SS against 0.32 ns
   * - clock slew at TT, worst
     - 27.5 ps against 60 ps
   * - port skew of clk at SS
     - 22.8 ps against 62.5 ps
   * - static drop
     - 2.40% on VSS (16.8 mV), 2.28% on VDD (15.9 mV), against 3%
   * - power at TT, workload
     - 142.4 mW, of which 119.4 mW in the macros
   * - routing, DRC, LVS, equivalence
     - 0 violations, 0 deck markers, clean, 13,868 registers and 323 outputs proved
   * - placed cells, wire
     - 87,862 cells, 758,565 um
   * - coverage, mutants
     - 99.7% of lines, 99.2% of branches; 27 of 30 and 20 of 20

The worst paths are in ``runs/release_paths.rst``.

Own checks
----------

``scripts/own_checks.sh`` on the same database (``summary.txt``):

::

   check	verdict	figure	limit
   utilization	PASS	52.31%	52.0+-1.0%
   slvt_share	PASS	11.76%	28.0%
   spares	PASS	2.02%	2.0%
   spare_reach	PASS	26.6um	30.0um
   clock_insertion	FAIL	432.8ps	400.0ps
   clock_skew	FAIL	73.1ps	40.0ps
   scan_shift	PASS	8 of 8 chains	8 chains
   xcheck_reset	PASS	800 samples, controller 0 ready in 542	no unknown control output

The clock tree misses both plan targets. The latest sink is
``slices[7].slice.next[1]`` at 432.8 ps and the earliest an egress
write-queue register at 359.7 ps, at SS with the final extraction. Both are
listed in ``signoff/pending`` with their cause.
