Run eco: the ECO stage on run chain's routed database
=====================================================

``make eco NUM_CORES=8`` and then ``make signoff NUM_CORES=8`` (ECO=1) in
the folder of run chain, brought to c6485d5 by ``git pull``: every stage up
to routing was kept by its stamp, ``flow/eco.tcl`` (setup margin 5 ps) ran
on the routed database, and the final stage was built from its
``5_4_eco.odb``. The ECO stage took 4,755 s, 3,610 s of it in detailed
routing, with a peak of 39.4 GB.

Repair
------

The flow's extraction read setup -46.39 ps at SS and hold -0.43 ps at FF,
as the sign-off of run chain did (-46.4 and -0.29 ps). Repair design put 2
buffers on 1 net with a slew miss. Setup repair over 663 endpoints reached
-23.2 ps at pass 40 (a clock gate copy's enable,
``tracker_unit.entry[5].request_gate.gate_split1/ENA``) and -12.6 ps at pass
760, and ended at +5.46 ps after 616 cells were resized (553 of them to a
faster threshold) and 14 pin swaps. Hold repair put 17 buffers on 17
endpoints and ended at +5.2 ps. 2,068 nets were touched.

Routing again
-------------

All 83,603 signal and clock nets lost their wires. Detailed routing from
the guides counted 5,769 violations after its first round, 4,778, 133 and 8
after the next three, and 0 after the fifth; it took 60 minutes at 8
threads.

Sign-off
--------

The full ``signoff run`` passed lock, size, placement, structure, design,
bench, grid, crossings, equiv, coverage and lvs, and was then ended by the
kernel's out-of-memory killer during its DRC, beside the detailed routing
of the next run (35 GB). Its slack group alone was run again
(``signoff run --only slack -j 2``):

- setup -15.0 ps at SS on 14 of 30,722 endpoints (TNS -0.066 ns), all on
  the enables of the clock gate copies ``tracker_unit.entry[5]`` and
  ``tracker_unit.entry[2]``, from ``tracker_unit.fill_pending[7]``;
- hold +3.17 ps at FF: no endpoint misses, so the pending hold row is now
  stale.

The worst path's last net (driven by an AND2x4 with 13 loads, 44.2 fF)
has 90 ps of wire delay and a 275 ps slew at the gate copy's enable, which
is clocked 150 ps before the launching flop (a gate copy sits ahead of its
leaf buffers). Routing every net again took 20.5 ps from the repair's
+5.46 ps; the setup margin of the ECO repair was raised from 5 to 25 ps
for the next run.

Own checks: utilization 54.44% (fail), SLVT 10.56%, spares 2.05% and 26.0
um, clock insertion 392.8 ps, clock skew 58.7 ps (fail), scan shift 8 of 8
chains, reset X-check passed. DRC, routing, the electrical, clock, power
and IR groups, mutants and gatesim were not run on this layout.
