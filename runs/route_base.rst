Routing of the first full pass
==============================

Run ``make route NUM_CORES=8`` from the clock tree database of
``runs/cts_base.rst`` (RTL of 6fe98af): global routing with the scripts of
11e7c7a, detailed routing with those of 35d4dd0. The final layout and its
sign-off are in ``signoff_base.rst``.

.. image:: grt_base.png
   :width: 60%

The picture shows the globally routed placement: ports (blue), intake
(orange), ring slices (green), tracker (brown), lookup (purple), egress
(cyan), ring node and registers (olive), spare clusters (black), and clock,
hold and repair buffers with unnamed logic (grey).

Global routing overflow
-----------------------

The first two attempts did not converge. Each left thousands of tracks of
overflow after 30 rounds, and the router went on with a second series. At
round 20 of the second attempt, 4,253 tracks were left in 55 cells of
0.57 um, most of them used about eight times over a capacity of about 25::

   srcs: net:tracker_unit.entry\[14\].result_clock net:tracker_unit.entry\[15\].result_clock
         net:clknet_0_tracker_unit.entry\[7\].result_clock
   comment: capacity:22 usage:204 overflow:182
   bbox = (143.0700, 131.6700) - (143.6400, 132.2400) on Layer -

Every such cell sat beside a cluster of clock gates (the tracker entries'
result gates, the intake link gates, the slices' enqueue gates) and held
the nets from a gate to its subtree. The first attempt held clock trunk nets
to M6 and M7, and the second allowed M2 to M7; both left overflow of the
same size in the same places, so the layer range was not the cause. The tree builder gives
1,359 clock nets a double-spacing rule (CTS_NDR). Without it, a global route
of the same database in a scratch session took two minutes and left no
overflow. ``flow/pre_global_route.tcl`` now takes the rule off before
routing. The clock layers stayed at M2 to M7.

.. list-table:: Global routing without the rule
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - usage
     - 34.5%
     - 54.3%
     - 15.7%
     - 35.0%
     - 13.2%
     - 11.7%
     - 28.4%

Wirelength was 879,443 um after the flow's own pin access and routing.

Timing after global routing
---------------------------

Repair on global-route parasitics started at -45.4 ps over 499 endpoints,
and inserted 34 buffers for setup and 670 for hold. Read again in a fresh
session (``make grt_report``, ``constraints/flow.sdc`` as written by the
flow, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - setup WNS
     - -6.1 ps (TNS -21 ps)
     - 321.8 ps
   * - hold WNS
     - 19.2 ps
     - 7.2 ps
   * - cells, utilization of the L core
     - 98,734, 61.6%
     - 
   * - SLVT share
     - 8.3%
     - 

The electrical report is empty. The worst paths start at a ring slice's
``picked_q`` and end in other slices' ``next`` and ``next_dir`` registers,
which is the pick loop::

   slices[6].slice.picked_q -> slices[0].slice.next_dir    -6.1
   slices[6].slice.picked_q -> slices[14].slice.next_dir   -4.1
   slices[6].slice.picked_q -> slices[14].slice.next[4]    -3.1

The launching register's clock arrives at 501 ps.

Detailed routing
----------------

The first attempt, on 8 threads and up to 32.7 GB, had not converged after
three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Minutes
     - Violations after it
   * - 0
     - 32.7
     - 37,032
   * - 1
     - 39.7
     - 10,102
   * - 2
     - 32.7
     - 9,101

Its violation report after round 1 (``flow/droute.mk`` now writes one after
every round) was spread evenly over the standard-cell area, 8 to 31 in each
6 um square, with no hot spot at the macros or the notch. Of the 10,102
violations, 5,881 were M3 shorts and 662 M3 spacing misses against VDD or
VSS, each 0.018 x 0.034 um at a rail. The rails reach the M9 straps through
via stacks of seven cuts in a row, 0.72 um wide on M3 to M7, at every rail
under every strap. Each 0.8 um strap column, a fifth of the core, was thus
closed to M3, M5 and M7 wires over its cells, and the router cannot move
supply shapes. ``flow/pre_detail_route.tcl`` now narrows the stacks between
M2 and M8 to two cuts (79,093 vias, landings 0.13 to 0.17 um wide), the
fewest whose landings meet the minimum area of M3 and M4, before detailed
routing. A rail segment carries a few microamperes, so the drop through the
narrower stacks stays small; sign-off's IR check judges it.

The second attempt started again from the same globally routed database,
with the narrowed stacks, on 8 threads (commit 35d4dd0):

.. list-table::
   :header-rows: 1

   * - Round
     - Minutes
     - Violations after it
   * - 0
     - 33.5
     - 26,715
   * - 1
     - 35.1
     - 2,525
   * - 2
     - 14.7
     - 1,468
   * - 3
     - 6.0
     - 22
   * - 4
     - 0.8
     - 1
   * - 5
     - 0.7
     - 1
   * - 6
     - 0.6
     - 0

Detailed routing took 92 minutes and up to 31.8 GB, and left no violation
and no antenna violation, with 714,563 um of wire and 933,506 vias. The M3
shorts against the supplies fell from 7,961 to 724 after round 0.
