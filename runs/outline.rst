Run outline: the 196 x 281 um outline with slew margins
=======================================================

Run ``make NUM_CORES=8`` for synth, floorplan, place, cts, grt and route in
turn, from commit 0ed49d6 on the RTL of d57ffbc (RINGS = 48), die 196 x 281
um, on a new machine with an empty build folder. Against run ``mask`` it
changes the outline (52% of the L core at run mask's area), repair 20% short
of the slew limit and 10% short of the capacitance limit, and rail jumpers
that keep the V2 clearance.

Two tries were stopped at the clock tree. With a 25 ps setup margin the
repair after the tree found 1,146 endpoints short of it and ran 540 passes
in 15 minutes while the worst endpoint stayed at -28.3 ps, also when held
to the worst tenth of the endpoints. The
margin was taken out, and the pass started again from synthesis so that
every stage runs with the committed settings.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 3.5
     - 72,655 cells, 20,597 um2
   * - floorplan
     - 1.9
     - notch 78.4 x 98.5 um, 54 M9 and 206 M8 straps
   * - placement
     - 10.3
     - 48.4% of the L core after global placement; spares 2.79% of cell
       area in 52 clusters, 26.0 um reach
   * - clock tree and repair
     - 27.2
     - 668 clock gates as ICGx2, 28 macro clock pins on buffers of their
       own, 774 balance buffers in 5 rounds (sinks from 392.2 to 489.1 ps,
       then 459.0 to 496.4 ps at placement); 7,515 scan links stitched and
       771 reordered under 10 ps of hold slack; hold repair at 2,206
       endpoints with 3,476 buffers; setup -7.6 ps, hold +4.4 ps
   * - global routing and repair
     - 28.6
     - no overflow, 927,921 um; 4,552 rail jumpers, every rail held; setup
       repair at 419 endpoints, hold at 227 with 189 buffers; 92,773 cells,
       52.46% of the L core
   * - detailed routing
     - 60.0
     - 0 violations after 7 rounds (23,347, 3,732, 2,786, 75, 16, 16, 0),
       773,114 um, 35.0 GB at its peak
   * - final
     - 5.4
     - from the routed database by the flow's do-finish and do-gds steps,
       called directly, without the ECO stage; setup -56.8 ps at SS, hold
       -0.12 ps at FF (the flow's extraction reads the same as the
       sign-off's)

Rail jumpers
------------

Run ``mask`` failed V2.S.1 at 21 places where jumpers met the first stack
column. A probe of the floorplan database (the jumper script, then every
pair of V2 cuts of the supplies less than 27 nm apart) found 792 such pairs
with the old script. Two patterns made them. A jumper landed 2 nm from a
second jumper on the same rail, because the neighbours' stacks had centres
20 nm apart, and a jumper landed on top of a rail's own stack whose centre
lay 17 nm off the neighbour's. Stacks that a macro halo or the core edge
cuts short have such shifted centres. A rail now counts as held at a column
when one of its own stacks or jumpers lies within 40 nm of it. The probe
found no pair after the change, with 4,552 jumpers instead of 5,402 and
every rail still held, and the sign-off's DRC of this layout has no V2.S.1
marker.

Pick loop and the trial B0
--------------------------

``eco/b0_trial.sh`` first stopped on this netlist while matching the
translation-failure event. Its check drew every input of the event's cone
at random and fixed only the two status bits, which activates the event in
about one draw of 64, so 64 draws missed it. The event is now matched by
function with a completion held, and 256 draws are made for the unsupported
request (005d16d). On the globally routed database it then ran to its end,
and on the final database (with the final SPEF) it reads:

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - routed globally, A0
     - routed globally, B0
     - final, A0
     - final, B0
   * - worst setup slack
     - -10.7
     - -113.8
     - -36.7
     - -65.7
   * - pick loop
     - 9.9
     - -28.5
     - 19.1
     - -32.6
   * - released-ring select
     -
     - -113.8
     -
     - -65.7

B0 needs 34 of the 30 spare gates (13 of them to hold the mask) and 1 flop,
so the script ends with that error after its report, and review item R11
stays failed. The A0 figures of the trial come from its own timing run with
the SPEF, which is why its worst slack differs from the sign-off's.

Clock skew costs the loop most. After global routing the worst pick-loop
path launched at 493.7 ps and captured at 420.8 ps, and in the final
layout the worst path launches at 466.6 ps and captures at 389.7 ps. The
delay balance after the tree (five rounds, 774 buffers) closed the sinks to
459.0 to 496.4 ps on placement parasitics, and routing opened the spread
again.

ECO stage
---------

On the flow's own small example (gcd on this platform), a routed database
with the wires of one net in fifteen taken off was routed again by
``detailed_route``: 425 of its 435 signal nets came back with other wire
lengths, so the router routed nearly every net again, and the ECO stage
can be expected to cost a full detailed routing (60 minutes here).

``flow/eco.tcl`` ran on a copy of this run's routed database (variant
``eco``, 8 threads). The flow's extraction read setup -56.8 ps and hold
-0.12 ps, as the sign-off did. The first try ran beside the sign-off. Setup
repair by sizing, threshold and pin swaps and cloning took the worst slack
from -56.8 to -36.4 ps in 12 passes and had reached 290 passes over the 670
endpoints after 27 minutes, when it was stopped and ``-max_iterations 120``
was added (fe117cb). The second try, beside a sign-off run of two groups,
still ran 777 passes, in 17 minutes. It reached -24.7 ps at pass 538, held
it to the end of its passes, and ended at +6.6 ps after swapping 690 cells to a faster threshold in its last
phase (771 cells resized in all, 10 cloned, 27 pin swaps). Hold repair put
12 buffers on 9 endpoints (+5.2 ps at FF), and 2,030 nets went back to the
router.

The stage's detailed routing did not converge. Its first round counted
2,768,075 violations at 90% (23,347 after the whole first round of the
routing stage), while the process held 43 GB against 35 GB in the routing
stage, and it was stopped. The cause was not found. On gcd the same steps
(fillers removed, incremental global routing, 10 buffers resized, the
other nets keeping their wires) started at 15 violations and ended clean
in four rounds, and with every wire taken off at 72. Nothing of the ECO
stage was signed off, and the stage is no longer in the chain to the final
stage.
