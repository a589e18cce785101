Run rebuild: one make signoff from a clean checkout
===================================================

Run ``make signoff NUM_CORES=8`` in a new clone of commit 92d03fc with an
empty build folder, on the RTL of d57ffbc (RINGS = 48), die 196 x 281 um.
Against run ``outline`` the flow lets the resizer size the SDFH scan flops
from the floorplan on. In run outline the sign-off's worst setup path began
at an SDFHx1 that the dont-use list held at its smallest size (262 ps of
slew on 20 fF), since that list barred every SDF cell for synthesis and for
the later stages alike. Synthesis keeps the old list.

Stopped try with a 15 ps hold margin
------------------------------------

The first clone (21e3ac9) also raised the hold margin from 10 to 15 ps,
since run outline's sign-off read -0.12 ps of hold at FF on a macro data
pin. Synthesis, floorplan and placement matched run outline's (72,655
cells). The repair after the tree reached +0.04 ps of setup (from -6.45 in
run outline) and then found 7,101 hold endpoints short of the margin,
against 2,206, and inserted 6,777 hold buffers against 3,476. Global
routing had no overflow and ended at +0.24 ps of setup.

Detailed routing was ended twice:

- After 9 minutes, by the kernel's out-of-memory killer at 25 GB, while a
  clock tree study on the same machine held 22 GB. The same ``make
  signoff`` was started again in that checkout and kept synthesis to
  global routing by their stamps.
- The second routing stood at 20% of its first round for 35 minutes at
  35 GB with all eight threads busy. Run outline passed that point after
  3 minutes and ended the round after 17. It was stopped.

The cause of the stall was not found. The doubled hold buffers are the
larger of the two changes, so the margin went back to 10 ps (92d03fc) and
the run started again from an empty build folder. The SDFH sizing stayed,
since it changed few cells: in the globally routed database 100 of the
14,124 SDFH flops were larger than x1.

Result
------

``make signoff NUM_CORES=8`` in a clone of 92d03fc with an empty build
folder ran synthesis (223 s), floorplan (111 s), placement (948 s), clock
tree (955 s, 3,726 hold buffers), global routing (1,356 s, no overflow),
detailed routing (3,611 s, 0 violations) and the final stage (361 s) in one
call, then the sign-off and the own checks. Verdict: SIGNOFF FAIL, 25
groups passed. Failed: slack (setup -47.9 ps at SS, 410 endpoints, TNS
-5.0 ns, from -56.8 ps in run outline; hold +1.2 ps, so the hold row no
longer matched), clocks (the clock slew row no longer matched: no clock pin
over 60 ps), electrical (19 pins over 0.32 ns at SS, 25 at FF). Open: IR
13.97% on VDD, 10.93% on VSS (the old grid). Own checks: utilization
52.33%, SLVT 10.31%, clock insertion 414.4 ps and skew 62.5 ps (fail),
scan 8 of 8, X-check passed, spares 2.20% but failed because one spare
flop was resized. The pending rows were brought in line after the run; the
sign-off was not run again with them. The commit 92d03fc also carried the
ECO script's change (every wire destroyed, routing again from the guides),
which was not run.

The layout picture ``final_rebuild.png`` was drawn by ``make
final_report`` in that clone from its final database.
