Placement after the RTL timing fix
==================================

Run ``make place_report FLOW_VARIANT=c6fe NUM_CORES=5`` on commit 6fe98af at
RINGS = 48: the same outline and scripts as place_r48, with setup repair on
the placed design (``flow/post_detail_place.tcl``) and the RTL change that
lets each ring slice register its own decoded pick. It took 38 minutes.

.. image:: place_c6fe.png
   :width: 60%

Timing was read again in a fresh OpenROAD session on ``3_place.odb`` with
``constraints/func.sdc`` (the sign-off's functional mode, slow Liberty,
placement parasitics, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - place_r48
     - place_c6fe
   * - setup WNS at SS
     - -105.2 ps
     - -3.3 ps
   * - setup TNS at SS
     - -43.05 ns
     - -0.008 ns (4 endpoints)
   * - hold WNS at FF (ideal clocks, before hold repair)
     - -16.2 ps
     - -15.9 ps
   * - pick pointer (``scheduler_unit.pointer``) slack
     - not recorded
     - 309.5 ps
   * - pick payload (``scheduler_unit.s3_*``) slack
     - not recorded
     - 43.1 ps
   * - cells
     - 79,512
     - 79,633
   * - utilization of the L core
     - 56.9%
     - 56.9%
   * - SLVT share of placed cells
     - 9.9%
     - 9.9%

Worst endpoints at SS, functional mode::

   slices[13].slice.next[1]       -3.33
   intake_unit.release_seen       -1.82
   slices[14].slice.next[1]       -1.39
   slices[12].slice.next[1]       -1.23
   slices[15].slice.next[1]        0.12

The worst path now starts at ``lookup_unit.s6_ring`` (the restore of a ring
that missed) and ends in the slices' next registers, 22 cells deep. The
placed design is within 5% of the period (62 ps), the bar for going on.

Spares and scan, from the hooks' log::

   spares: 40 clusters (8 grid sets each), 1600 gates, 322 flops, 311.04 um2 = 2.90% of 10735.46 um2 cell area
   spares: pick cluster 40 gates, 10 flops; farthest core point 26.4 um from a cluster at (33.0, 36.9)
   scan_stitch: chains (chain:length) 0:2001 1:2000 2:2000 3:2000 4:2000 5:2000 6:2000 7:85, 307 flops capture from another clock and end no chain

The electrical report (``place_electrical.txt``) lists no slew, capacitance
or fanout violation, ``scan_en`` included.

The same RTL placed with the scripts of commit dc5eb7d (the flow's SDC leaves
``scan_en`` free without an input delay, and the M1 and M2 notch
obstructions start half a row higher) gave setup WNS -5.3 ps and TNS
-16.7 ps at SS, hold -16 ps at FF with ideal clocks, 79,919 cells, and
``signoff run --early`` on it passed lock, placement, exceptions, constrained
and sdc. Before setup repair that run stood at -152.8 ps over 622 endpoints,
led by ``tracker_unit.fill_entry`` into ``lookup_unit.s6_page`` (-159 ps,
with the lookup registers placed at the south edge, far from the hub).

Open after this run. The pick payload path has 43 ps, not the 150 ps that
the revision-B0 mux needs (review item R11); the pointer path has 309 ps.
Fast-corner hold waits for the clock tree and its repair. Utilization stays
above the 52% target until the outline is set at RTL freeze: the flow's
estimate is a die of about 188 x 269 um for 52% at this cell area.
