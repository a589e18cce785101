Scan chains reordered along the clock tree
==========================================

``flow/scan_reorder.tcl`` reorders the members of each scan chain after the
clock tree, before timing repair (``flow/post_cts.tcl``). It was measured in
a session of its own on a copy of the clock-tree database of run ``base``
(RTL of 6fe98af), after the 13,235 hold buffers of its repair were removed,
at the fast corner with placement parasitics, clock wires estimated on M5
and ``constraints/flow.sdc`` against the built tree, on 1 thread. The flow
itself has not run it yet.

The script reads the chains from the netlist, keeps each chain's members,
ports and last flop, and walks each clock leaf nearest first, entering the
next leaf at the flop whose predicted hold slack costs least. The slack of a
link is predicted from the skew after common-path pessimism removal and the
wire, fitted on the stitched links as 16.2 ps plus 0.70 ps/um (5.4 ps of
scatter over 14,078 links). A picosecond short of the repair margin plus
8 ps costs 1.4 um of wire in the choice.

.. list-table::
   :header-rows: 1

   * - Figure
     - stitched by location
     - reordered
   * - hold violations, all endpoints
     - 3,362
     - 999
   * - scan inputs failing hold
     - 2,381
     - 25
   * - scan inputs under the 10 ps margin
     - 7,961
     - 637
   * - worst hold slack, all endpoints (ps)
     - -82.75
     - -79.03
   * - worst scan input hold slack (ps)
     - -61.9
     - -32.0
   * - buffers of ``repair_timing -hold -hold_margin 10``, fast corner
     - 9,175
     - 1,884
   * - wire from QN to the next SI (um)
     - 32,797
     - 58,308
   * - longest hop (um)
     - 81
     - 165

The worst hold slack overall is on macro inputs, which the reorder does not
touch. ``scripts/scan_shift.sh`` passed on a netlist of the reordered
database with the rewritten ``scan_chains.tsv`` (eight chains, 2,001, seven
of 2,000 and 85 flops), and failed on the same netlist with chain 3 cut at
position 1,000.

Not measured: the repair of the flow at both corners, routed wire and
congestion, slew and slow-corner setup on the longer hops.
