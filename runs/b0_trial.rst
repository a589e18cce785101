Trial B0 netlist on the placed A0
=================================

Run ``eco/b0_trial.sh`` with ``ODB`` set to the placed database of the last
placement (``3_place.odb`` of place_base, RTL of 6fe98af) and its results
folder, on 2 threads. The script builds both B0 changes from spare cells by
odb connections, checks every changed cone over all its input values, and
times the design at SS before and after, with the database's own SDC and
placement parasitics.

The two changes took 28 gates and 1 flop (22 gates for the priority pick in
the cluster beside the pick register, 6 gates and the flop for the sticky
unsupported-request bit in r1c1 and r4c2), within the 30 gates and 8 flops
allowed.

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - A0
     - B0 trial
   * - worst setup slack
     - -5.3
     - -49.4
   * - total negative slack
     - -16.7
     - -1,186.3
   * - pick loop through the encoded pick
     - 23.8
     - -49.4
   * - pick pointer
     - 426.8
     - 328.8
   * - released ring into the mux
     - 
     - -19.6
   * - sticky bit and its STATUS read
     - 
     - 475.1 and 415.0

The worst B0 path runs from the pointer through bit 1 of the encoded pick,
which synthesis split into a NOR2 of two nets that also feed other logic,
into the mux and out to the slices. The spare INVx1 there drives eight loads
at 203 ps of slew, and the mux adds about 73 ps. The A0 pick loop keeps
23.8 ps against the 150 ps that the plan keeps for the mux, so B0 does not
close on this A0 (review item R11). Closing it needs about 126 ps more in
the A0 pick loop, which is an RTL change.

The trial takes the priority pick from the tracker's release strobe
registers in the cycle the strobe is set, because a ring is ready on that
edge, one cycle before STATUS holds it. Taken from STATUS with a flag flop,
the round-robin pick could take the ring first and the priority pick take it
again, issuing one request twice. A release in a cycle withheld for a fill or
sweep step loses its priority. The pointer's load enable was merged by
synthesis, so holding the pointer takes 4 gates. The A0 netlist has no tie
for STATUS bit 12, since synthesis removed the constant bits, so the new bit
is merged into the existing register read.

On the globally routed database
-------------------------------

Run ``eco/b0_trial.sh`` with ``ODB`` set to ``5_1_grt.odb`` of the first
full pass (run ``base``, RTL of 6fe98af, after repair at global routing), on
1 thread, with global-route parasitics; the changed and new nets are routed
again before the second timing run. The script traces through the buffers
and inverters that repair added and connects each change at the driver side
of a buffered net. It used the same 28 gates and 1 flop.

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - A0
     - B0 trial
   * - worst setup slack
     - -6.1
     - -97.3
   * - total negative slack
     - -21.2
     - -10,416.4
   * - pick loop through the encoded pick
     - 10.2
     - -97.3
   * - pick pointer
     - 388.7
     - 310.5
   * - released ring into the mux
     - 
     - -58.4
   * - sticky bit and its STATUS read
     - 
     - 409.4 and 387.5

The worst path again runs from ``pointer[1]`` through the split root of ring
bit 1, where the spare INVx1 drives 8 loads at 198 ps of slew. With global
routes the change costs the loop 107.5 ps, against 65.2 ps with placement
estimates on the same database (16.8 to -48.4 ps). The longest new wire is
143.1 um, for the failure event from the tracker to the sticky flop at the
registers, whose ends are about 140 um apart; the longest wire of the pick
mux is 42.2 um, and the new connections total 891.3 um. Rerun on the placed
database, the script gave the figures above exactly.

Not run: the trial on the routed and final databases, extracted
parasitics, hold timing, a proof against changed RTL, the GDS XOR, and a
testbench run of B0.
