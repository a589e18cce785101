Run full: make signoff with the ECO stage
=========================================

``make signoff NUM_CORES=8`` in a new clone of c6485d5 with an empty build
folder, on the RTL of d57ffbc (RINGS = 48), die 196 x 281 um. While the
routing stage ran, the folder was brought to 9d1a19b by ``git pull``, which
changed only the ECO stage's setup margin (5 to 25 ps, from run eco) and
documents; the ECO stage had not started, so every stage ran once, from
these inputs. The pending rows were those of 9d1a19b.

Stages
------

Stage times: synthesis 261 s, floorplan 314 s, placement 706 s, clock tree
and repair 1,717 s, global routing 1,835 s, detailed routing 4,351 s, ECO
5,558 s, final stage 337 s; the sign-off took 31.5 minutes. Up to detailed
routing the run repeats run chain: the flow's extraction of the routed
database read the same setup (-46.39 ps) and hold (-0.43 ps).

ECO stage (``flow/eco.tcl``, setup margin 25 ps): repair design put 2
buffers on 1 net; setup repair over 1,026 endpoints reached -14.4 ps at
pass 90 and -11.8 ps at pass 1,144, and ended at +13.57 ps at the flow's
extraction (9 endpoints still under the margin, the worst
``ports[2].port.spare_gate.gate_split9/ENA``) after 961 cells were resized
(846 to a faster threshold), 17 pin swaps and 2 clones. Hold repair put 18
buffers on 17 endpoints and ended at +5.24 ps. 2,920 nets were touched and
all 82,754 signal and clock nets were routed again from the guides:
33,928 violations after the first round, then 5,859, 5,013, 154, 2, 2 and
0, in 64 minutes with a peak of 39.7 GB.

Sign-off
--------

``signoff run`` verdict: SIGNOFF FAIL, 27 groups passed, slack and record
failed, frozen, antenna, rebuilt, levels and faults not applicable. DRC,
LVS, routing, grid, macros, parasitics, electrical (worst signal slew
0.2871 ns at SS, at a clock gate copy's enable), clocks (worst clock slew
20.6 ps, port skew 19.1 ps at SS), power (141.0 mW), IR (2.25% on VDD,
2.71% on VSS), coverage, mutants, gatesim, equiv, rtl, crossings, sdc,
constrained and exceptions passed. Failed:

- slack: setup -3.36 ps at SS on 2 of 30,722 endpoints (TNS -5.3 ps), from
  ``slices[17].slice.picked_q`` to ``slices[46].slice.next[0]``, the pick
  loop, launched at 417.8 ps and captured at 349.3 ps; hold +3.40 ps at
  FF, so the pending hold row was stale and failed the group too.
- record: setup slack -3.36 ps against -46.4 ps in ``runs/signoff.csv``
  (run chain); the other 19 figures are within 2%.

The ECO repair's +13.57 ps at the flow's extraction became -3.36 ps at the
sign-off after routing again, 16.9 ps lost against 20.5 ps in run eco.

Own checks (``scripts/own_checks.sh``): utilization 54.45% (fail, 52 +-
1%; cells 13,892 um2, taps 271 um2, macros 11,146 um2 over an L core of
46,486 um2), SLVT 10.86% of cells, spares 2.05% of cell area with 26.0 um
reach (316 spare flops, all on ungated leaves), clock insertion 389.6 ps,
clock skew 58.5 ps (fail, plan 40 ps), scan shift 8 of 8 chains, reset
X-check passed. For this netlist and cell area, 52% utilization gives a
die of 200.48 x 287.43 um with a notch of 80.19 x 100.60 um, an L core of
48,672 um2.

The layout picture ``final_full.png`` was drawn by ``make final_report``
in that folder after this verdict.

Threshold swaps
---------------

The two missing endpoints are mended by threshold swaps alone, which move
no wire. On a copy of this run's final database, read with the sign-off's
own SPEF of both corners, ``repair_timing -sequence vt_swap`` stopped with
signal 11 in ``GlobalRouter::addDirtyNet`` (called from ``swapMaster``), so
the swap is made by a loop of its own: each cell on the worst paths to an
endpoint that misses goes to its SLVT twin of the same footprint. That loop
read -3.36 ps setup and +3.40 ps hold before, as the sign-off did, and
+4.89 ps and +3.40 ps after 8 swaps (an OA22x2, an AND3x1 and six
buffers).

The loop became the stage ``make vtswap`` (``flow/vt_swap.tcl``, 48e58d5)
between the ECO and the final stage; it times the ECO's database at the
flow's extraction, which read the same -3.36 and +3.40 ps and chose the
same 8 cells. The folder of this run was brought to 48e58d5 and ``make
signoff NUM_CORES=8`` rebuilt only that stage, the final stage and the
sign-off (run full_vt, first try). Its sign-off read setup +4.9 ps at SS
and hold +3.4 ps at FF, and failed the slack group only on the setup row
that had gone stale, but lvs failed ``gds/wires``: 19 wires, vias or pins
of the database on M2 were missing from the GDS, none of them near a
swapped cell. The flow's extraction had rewritten the session's routed
wires: a DEF written from that ``5_5_vt.odb`` held 83,031 ``NEW M2``
segments against 950,665 in ``5_4_eco.odb``, with the same 85,678 routed
nets. The flow's own final report also writes its database before it
extracts. The try was stopped, and the stage now makes the swaps on a
fresh copy of ``5_4_eco.odb`` read into a second database (9e0c2bf); a DEF
of its ``5_5_vt.odb`` differs from that of ``5_4_eco.odb`` in the 8
swapped masters only. The stage's check that every change is a threshold
swap was seen to fail once: with one buffer resized (BUFx5 to BUFx4) ahead
of it, the stage stopped with "1 changes are not threshold swaps".

The second try (run full_vt): ``make signoff NUM_CORES=8`` at 9e0c2bf
rebuilt the threshold-swap stage (the same 8 swaps, +4.89 ps and +3.40 ps
at the flow's extraction), the final stage, the sign-off and the own
checks. ``signoff run`` verdict: SIGNOFF PASS, 29 groups passed (frozen,
antenna, rebuilt, levels and faults not applicable). Setup +4.894 ps at
SS, hold +3.404 ps at FF; LVS and DRC passed; the record check passed
against ``runs/signoff.csv`` (run full's figures). Own checks: utilization
54.45% (fail), SLVT 10.87%, spares 2.05% and 26.0 um, clock insertion
389.6 ps, clock skew 58.5 ps (fail), scan shift 8 of 8 chains, reset
X-check passed. The layout picture ``final_full.png`` was drawn before the
threshold swaps, which move no shape.
