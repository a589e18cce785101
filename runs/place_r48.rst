First placement, RINGS = 48
===========================

The first placed database of the full design: the working copy of 20:28
(between commits b84137a and 66facb5) at RINGS = 48, on the trial outline of
180 x 257 um with the northeast notch of 72 x 90 um blocked on every layer,
the power grid on M8 and M9, scan flops swapped in, spare clusters and the
eight chains stitched after global placement, then timing-driven global
placement, repair and detailed placement (6 threads, 26 minutes).

.. image:: place_r48.png
   :width: 60%

Macros are in R0 and MY only. The north cache group stands in the west arm
above the notch's inner corner and the south group below the notch; each
tag and data pair faces a shared channel. The west edge holds the four
slot-context macros and the intake column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS (ideal clocks, derates, uncertainty)
     - -105.2 ps
   * - setup TNS at SS
     - -43.05 ns
   * - hold WNS at FF (ideal clocks)
     - -16.2 ps
   * - global placement overflow at the end
     - 0.193
   * - cells (placed, spares and buffers included)
     - 79,512
   * - utilization of the L core (38,977 um2)
     - 56.9%
   * - cell and tap area
     - 11,038.6 um2
   * - macro area
     - 11,146.5 um2

Worst paths, from ``place_worst_paths.txt``::

   scheduler_unit.s3_ring_q[1] -> slices[46].slice.head_q[6]   -105.2
   scheduler_unit.s3_ring_q[1] -> slices[27].slice.head_q[6]   -102.1
   scheduler_unit.s3_ring_q[1] -> slices[22].slice.next[4]      -99.5
   scheduler_unit.s3_ring_q[1] -> slices[30].slice.next[3]      -98.8

The worst path leaves the pick register at E3, fans out through five buffers
(270 ps) to every ring slice, selects the picked ring's entry, reads the link
table, and fans out again into every slice's head and next registers: about
14 gate levels and two broadcast trees in one cycle. The miss is more than
the 5% of the period (62 ps) that placement may leave, so the path is being
fixed in the RTL (run place_c6fe).

The electrical report of this run also shows ``scan_en`` driving about 15,000 scan
enable pins with no buffer, since the port is held by case analysis in the
functional mode and repair leaves it alone. The flow's SDC now leaves
``scan_en`` free, so repair buffers it; run place_c6fe reports no slew or
capacitance violation.
Utilization is 56.9% against the 52% target, so the outline grows at RTL
freeze.
