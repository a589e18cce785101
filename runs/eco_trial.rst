ECO trial on run rebuild's routed database
==========================================

``flow/eco.tcl`` of 92d03fc was run by the flow's ``run`` target with 4
threads on the routed database of run rebuild (``5_3_fillcell.odb``), in
that clone, beside the first placement of the next run. Its parasitics came
from the flow's extraction.

Repair
------

The flow's extraction read setup -47.95 ps at SS (TNS -4.96 ns) and hold
+1.22 ps, as the sign-off of run rebuild did (-47.9 ps, +1.2 ps). Repair
design fixed 3 slew violations with 3 buffers. Setup repair by sizing,
threshold and pin swaps and cloning ran 623 passes over 536 endpoints; the
worst read -25.1 ps at pass 100 (a clock gate's enable,
``ports[2].port.head_gate.gate/ENA``) and -19.4 ps at pass 623
(``intake_unit.release_seen``), and the repair ended at +5.48 ps after
375 cells were resized (347 of them to a faster threshold),
19 pin swaps and 1 clone. Hold repair put 6 buffers on 6 endpoints. 1,136
nets were touched by the repair.

Routing again from the guides
-----------------------------

All 81,053 signal and clock nets then lost their wires, and detailed
routing started from the global routes that the incremental global routing
left. Its first round ended at 31,002 violations after 34 minutes at 4
threads, with a peak of 35.1 GB; the routing stage of run rebuild ended its
first round at 31,032 violations after 16.7 minutes at 8 threads, with
33.3 GB. In run outline, a routing that kept the untouched nets' wires had
counted 2,768,075 violations at 90% of its first round. The trial was
stopped at the start of the second round, to leave memory for the next
run's routing, so that its slack after routing was not measured.

What it decided
---------------

The stage now costs a full detailed routing (about an hour at 8 threads),
and its first round matches the routing stage's. The ECO stage was put in
the chain to the final stage (f6d4672): ``make final`` builds the final
database from ``5_4_eco.odb``.
