Revision B0
===========

Revision B0 adds the two changes of the specification to A0 as a metal-only
ECO: a ring released by a completion wins the next pick once, and STATUS
bit 12 becomes the sticky unsupported-request bit. Both are made by name on
the ECO hooks that A0 carries (``rtl/eco_hooks.v``), from spare cells alone.
No instance is added, moved or resized, and no clock net is touched, since
the spare flops already sit on ungated clock leaves.

``b0.tcl`` builds B0 on a copy of A0's final database and routes the
changed nets. ``b0_trial.tcl`` makes the same change in memory on an A0
database, times it and writes the trial netlist. Both take the change from
``b0_change.tcl``, so the trial and the layout cannot differ.

Change
------

The hooks are found by their instance names, and the script stops when one
is missing or is wired other than in ``rtl/eco_hooks.v``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hook
     - Use in B0
   * - ``scheduler_unit.hook_select_unit/select_tie``
     - its output leaves the select net for a net of its own without a
       load (``b0_select_tie``), so that the cell stays connected
   * - ``scheduler_unit.hook_select_unit/select_inv``, ``pointer_gate``
     - unchanged, so the pointer's load enable is held during a priority pick
   * - ``scheduler_unit.hook_pick[k].mux/mux``
     - unchanged, with the select now taken from the released strobe
   * - ``registers.hook_status/bit12_tie``
     - its output leaves STATUS bit 12 for a net of its own without a load
       (``b0_bit12_tie``)
   * - ``registers.hook_status/event_load``
     - its input net ``hook_unsupported_event`` sets the sticky bit
   * - ``registers.hook_status/clear_gate``
     - its output (the clearing write of bit 12) clears the sticky bit

The priority select is the released strobe alone, because A0 raises the
strobe only in a cycle that makes a pick and only with credit for two picks
in the released ring's direction. The strobe register
``tracker_unit.strobe_q`` has a QN output only, so a spare inverter of the
``pick`` cluster, beside the hook muxes, drives the select net. The logic
check takes QN as the strobe inverted, as the mapper builds it, and the
trial simulation confirms that polarity.

The sticky bit follows next = reset inactive and (event or (bit and not
clear)). The event wins over a clearing write in the same cycle, and the bit
is reset with the core, synchronously. The spare flop has a QN output only
and no reset pin, so it holds the inverted next value, and its QN drives
the net of bit 12 in place of the tie. Its scan chain goes on from that net.
The next value is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Spare
     - Function
   * - NOR2
     - keep = not (reset active or clear)
   * - AOI22
     - next low = not ((reset inactive and event) or (bit and keep))
   * - flop
     - D = next low, QN = bit 12

The core reset is found from the last flop of ``core_reset``. Every gate
that joins the flop's output with ``test_mode`` is judged by its function
with ``test_mode`` low, and the nearest buffered copy of the right polarity
is used. Synthesis left the reset in both polarities, so no inverter is needed.
Where only one polarity is found, a spare inverter supplies the other.

The select inverter is the free spare inverter of the ``pick`` cluster
nearest the select's loads. The sticky flop is the free spare flop on an
ungated leaf nearest the loads of bit 12 and the clearing gate, and its
gates are the free spares of their kinds nearest the flop. The event's
driver can sit far from there (107 um in run ``hooks``, where its AND3x1
then drove 114.6 um and broke the slew limit at 0.3952 ns), so a new
connection longer than 60 um is repeated through an even number of spare
inverters, the first beside the driver. In run ``hooks`` the event took four
(worst slew on the chain 0.173 ns), and B0 used 7 spare gates and 1 flop. A spare pin leaves its tie net when it takes logic, and the script
stops if a used pin is still tied.

Checks
------

After the change, and before any routing or timing, the script evaluates
each changed cone from its cells' functions over every input value against
the B0 function: each pick mux (strobe, tree pick, released ring), the
pointer's load enable, and the sticky bit's next value. Inputs of the
reset that contradict each other are skipped. It then counts the spare gates
and flops used and stops on more than 30 gates or 8 flops.
``tests/b0_change_fails.sh`` shows both stops on bad inputs: an OA22 in
place of one pick mux's AO22 fails the logic check, and a budget of two
gates fails the count.

Running
-------

``make b0`` runs ``b0.tcl`` as a flow step of variant ``b0``. The script
copies A0's ``6_final.odb``, its SDC and the spare-cell map into the
variant's results folder, makes the change on the copy and writes
``5_route.odb``. The flow's final stage and GDS then run for
variant ``b0`` (``do-finish do-gds``), reading that database as the final
stage reads the routing stage's. The report ``b0_eco.rpt`` in the variant's
reports folder lists the spare cells used, each new connection's length and
the routed length of each changed net. ``make b0_checks_fails`` runs the
three tests in which the scripts' own checks stop on bad inputs, on A0's
placed and final databases and its final netlist.

The start is ``6_final.odb``, not ``5_route.odb``. The final database is
the one that A0's GDS is streamed from and that sign-off judges, so B0
starts from exactly the layout of A0's masks. In this flow ``5_route.odb``
of A0 is the threshold-swap stage's database copied, and the final stage
adds only ``global_connect`` (metal density fill is off on this platform),
which B0's own final stage runs again without effect.

The filler and decap cells of A0 stay where they are, so the base layers
are A0's. The only fill that a final stage redoes is metal density fill,
which is off on this platform (``USE_FILL`` 0) for both revisions.

Routing
-------

Only the changed nets are routed: those that gained or lost a pin, new nets
included. Each loses its wires and guides and is routed again whole. The
detailed router rips up and moves every regular net in its windows and
writes every net's wires anew, whatever their wire type or dont_touch mark.
``b0_hold.tcl`` therefore holds every other net as a special net whose
wires are copied as special shapes, with its own wire detached and its
guides set aside. Patch rectangles are read from a DEF of the database,
because odb gives them to Tcl without their size. Global routing then finds
guides for the changed nets alone, and detailed routing routes them against
the held shapes. Afterwards each held net gets its own wire and guides back,
and the script stops when a held wire differs from its copy taken before
(by a sum over its segments and vias) or when the router left a wire of its
own on a held net. ``tests/b0_hold_fails.sh`` shows that stop on two nets
that come back with each other's wires.

Access points stored in the database make the router crash while it writes
its own (in ``dbITerm::setAccessPoint``), so they are cleared first. The
router finds them again.

The router keeps no corner spacing to the held special wires, and its own
rule check in the routing session finds none of those markers. Once every net
is regular again, a session of its own on ``5_route.odb`` checks the rules
around the changed nets, and each changed net named in a marker is routed
again in up to six rounds, each a session of its own. The marker's other
net is routed again with it when it is a signal net, so that the router sees
both as regular nets and keeps the rule between them; only that net's metal
moves, its connections stay as they are, and it joins the changed nets for
the checks that follow and is listed in ``b0_eco.rpt``. A clock or supply
net in a marker keeps its wires and gets a blockage at the marker instead.
A marker within one net (an end-of-line keep-out or a notch) gets a
blockage over its gap while the net is routed again. A
round that the router cannot close is dropped. Markers that remain are
listed in ``b0_eco.rpt`` and left to the sign-off's routing check.

With blockages alone, two corner-spacing markers on M2 remained in B0 of run
``hooks``, at pin access points: one at the first event repeater's input and
one beside a hook mux pin. The rounds with the neighbours routed again were
run on that database by hand, one session at a time as ``b0.tcl`` runs them:
the first round routed the two changed nets with their two neighbours and
left two new markers on M3 between one neighbour and two other held nets;
the second round routed those three and left none.

In run ``release`` the first route left 16 markers, and four rounds with
the neighbours routed again took them to 4, all at one gap within the net
``net16139`` (an end-of-line keep-out and a spacing on M2 at 47.47, 67.85
um); 25 held nets were routed again on the way. Two more rounds on that
database, run by hand one session at a time, with a blockage over the gap:
the first moved the gap and left one corner-spacing marker against a clock
net, which the second, with a blockage on the clock net's shapes, cleared.

The script stops when detailed routing ends with a violation, when a changed
net has no wire, or when a net breaks the antenna rules. A metal-only ECO
cannot add a diode, so an antenna failure must be fixed by the choice of
spares.

Trial
-----

``b0_trial.sh`` runs ``b0_trial.tcl`` once a corner, as sign-off does,
for setup at the slow corner and hold at the fast one. Each session reads the corner's Liberty and macro views, the
functional constraints and the database's SPEF (``SPEF_SLOW``,
``SPEF_FAST``). The changed nets are not in the SPEF, so each of them gets
a placement estimate. Without a SPEF an unrouted database is timed from its
global routes, kept incremental over the change, or from placement.
``make b0_trial`` uses the sign-off's SPEF of each corner when a sign-off run
left them after the final database was written, else the final stage's
extraction, which uses the same rules at both corners on ASAP7::

   ODB=build/flow/results/asap7/dma_translator/base/6_final.odb \
   RESULTS=build/flow/results/asap7/dma_translator/base \
   SPEF_SLOW=build/signoff/dma_translator/parasitics/SS.spef \
   SPEF_FAST=build/signoff/dma_translator/parasitics/FF.spef \
   OUT=build/flow/b0_trial eco/b0_trial.sh

The slow session writes the trial netlist ``b0_trial.v``. The trial fails
when B0's worst setup slack at the slow corner or worst hold slack at the
fast corner is below zero, when a hook path (pick loop, pointer load enable,
priority select, sticky flop, STATUS bit 12 read) has no timing result, or
when a changed net that carries logic has none; a changed net driven by a
tie cell or without a load is not timed. ``tests/b0_trial_fails.sh`` shows
each of the three stops on a copy of the constraints (a shorter clock
period, a larger hold uncertainty, and a false path through the event net).
``make b0_trial_simulation`` (``b0_trial_simulation.sh``) runs the B0 bench
(``REVISION_B0``) on the B0 RTL of ``make b0_rtl`` and on the trial netlist,
with the kit's cells and the project's macro models, in the tests
``priority``, ``sticky`` and ``random`` with seed 1. Both designs must pass
each test. ``tests/b0_trial_simulation_fails.sh`` shows that an A0 netlist,
which has neither change, fails it.

Each session reads the functional SDC after the parasitics, and the SPEF
again after the SDC. The port budgets count from the register nearest the
mean clock arrival, which the SDC picks from the timing that the session
has when it reads it. Until 08c74e3 the SDC came first, and on the final
database of run release the trial read A0's path from ``iommu_req_ready``
at -0.1 ps where the sign-off read +7.11 ps; read after the parasitics, it
reads +7.1 ps at SS and +4.5 ps at FF, as the sign-off did
(``runs/clock_vt.rst``).

Results
-------

The change takes 3 spare gates and 1 spare flop of the 30 and 8 allowed.
These were run at 338d7a1 on the placed database, the clock tree stage's
database, the globally routed database and the detailed routing stage's
database with fill (``5_3_fillcell.odb``) of one run from a clean checkout.
That run's final database did not exist yet, so ``b0.tcl`` ran on its
routed database in place of ``6_final.odb``, before the threshold-swap and
ECO stages of A0.

.. list-table:: Spare cells used on the placed database
   :header-rows: 1

   * - Spare
     - Cluster
     - Use
   * - ``spare_pick_inv_0`` (INVx1)
     - ``pick``
     - drives the priority select from ``tracker_unit.strobe_q``
   * - ``spare_r2c2_flop_5`` (SDFHx1)
     - ``r2c2``
     - the sticky bit, QN on STATUS bit 12
   * - ``spare_r2c2_aoi22_3`` (AOI22x1)
     - ``r2c2``
     - the sticky bit's next value, low
   * - ``spare_r2c2_nor2_3`` (NOR2x1)
     - ``r2c2``
     - keep, from the active core reset and the clearing write

On the globally routed and the routed databases the nearest free spares
are ``spare_pick_inv_1`` and ``spare_r2c2_flop_3`` in the same clusters,
with the same AOI22 and NOR2. The longest new connections are the
unsupported-request event (106.7 um, x plus y, to the nearest pin of its
net), the clearing write (54.2 to 54.8 um) and the released strobe to the
select inverter (54.7 to 58.2 um). The event and the clearing write come
from the tracker and the register decode, while the bit's readers sit
beside the flop.

The trial's slack is given below, with placement parasitics on the first
two databases (ideal clocks on the placed one), global-route parasitics on
the third and, on the routed one, a SPEF extracted from it by OpenROAD with
the platform's rules, which serves both corners.

.. list-table:: Setup slack at the slow corner (ps)
   :header-rows: 1

   * - Figure
     - placed A0
     - placed B0
     - tree A0
     - tree B0
     - global A0
     - global B0
     - extracted A0
     - extracted B0
   * - worst, every path
     -
     -
     - -24.9
     - -24.9
     - -7.1
     - -7.1
     - -48.0
     - -48.0
   * - pick loop, through the hook muxes
     - 9.9
     - 9.6
     - -5.9
     - -6.1
     - 2.5
     - 2.4
     - -31.9
     - -32.1
   * - pointer load enable
     - 389.2
     - 389.2
     - 336.2
     - 336.2
     - 351.1
     - 351.1
     - 341.3
     - 341.3
   * - priority select
     -
     - 230.2
     -
     - 200.8
     -
     - 206.6
     -
     - 195.6
   * - sticky flop
     -
     - 488.3
     -
     - 437.4
     -
     - 426.2
     -
     - 419.2
   * - STATUS bit 12 read
     -
     - 868.6
     -
     - 842.0
     -
     - 840.4
     -
     - 845.1

.. list-table:: Hold slack at the fast corner (ps)
   :header-rows: 1

   * - Figure
     - placed A0
     - placed B0
     - tree A0
     - tree B0
     - global A0
     - global B0
     - extracted A0
     - extracted B0
   * - worst, every path
     -
     -
     - -31.8
     - -31.8
     - 10.0
     - 10.0
     - 2.3
     - 2.3
   * - pick loop, through the hook muxes
     - 87.5
     - 77.2
     - 66.3
     - 59.6
     - 71.3
     - 66.6
     - 75.5
     - 66.7
   * - pointer load enable
     - 136.2
     - 136.3
     - 142.1
     - 126.0
     - 139.8
     - 129.1
     - 141.6
     - 126.4
   * - priority select
     -
     - 98.4
     -
     - 69.6
     -
     - 74.7
     -
     - 73.7
   * - sticky flop
     -
     - 47.7
     -
     - 47.8
     -
     - 47.3
     -
     - 47.9
   * - STATUS bit 12 read
     -
     - 42.0
     -
     - 40.5
     -
     - 39.2
     -
     - 40.5

The worst figures are A0's own, which the change leaves as they are, and
the placed database's were not taken. The routed database is timed before
A0's threshold-swap and ECO stages, which repair its setup. B0 costs the
pick loop 0.1 to 0.3 ps of setup, whose worst path enters the hook muxes
from the trees. The select path runs from the strobe flop through the spare
inverter, whose 7 loads give an 88 ps slew on the placed database, the hook
inverter and a hook mux into the pick register, with at least 195 ps to
spare. The trial's SPEF timing was checked on the final database of run
full_vt, whose worst setup slack it read as 4.9 ps at the slow corner with
the sign-off's SPEF, as sign-off did.

The trial netlists of the placed and the globally routed databases passed
the B0 bench tests ``priority``, ``sticky`` and ``random`` (seed 1), as the
B0 RTL did. The A0 netlist of the placed database fails ``priority`` and
``sticky`` in the same bench (``tests/b0_trial_simulation_fails.sh``).

On the routed database ``b0.tcl`` changed and routed 14 nets in 360 s at 4
threads, 2 of them new, and removed the sticky flop's old scan net.
Detailed routing converged from 124 violations after the first pass to 6,
4 and none, with no antenna violation, and the 86,058 held nets kept their
wires. DEFs written from A0's and B0's databases have the same components
and special nets, and their nets differ in the 12 changed nets that existed
in A0 and in the two new and one removed nets alone. The routed lengths of
the changed nets are 0.6 to 151.8 um, the longest being the reset copy that
gained the AOI22's input. The final stage and GDS of variant ``b0`` then ran
on the result, and the GDS XOR (``scripts/gds_xor.py``) against a GDS of the
same A0 database from the same final stage found differences on metal and
via layers only (M1 to M7 and V1 to V6).

The routing was first run on the final database of run full_vt, which has
no hooks, with a stand-in change of two spare gates (the strobe to a spare
inverter of the ``pick`` cluster, its output to a spare NOR2 75 um away). It
took about 190 s at 4 threads. Detailed routing went from 21 violations
after the first pass to none after the second, and the 85,811 held nets
kept their wires. A DEF written from the result differs from A0's
``6_final.def`` in the routing of the 3 changed nets and in the one new net
alone. The final stage and GDS of variant ``b0`` ran on it, and the GDS XOR
against A0 (``scripts/gds_xor.py``) found differences on metal and via
layers only (M1 to M6 and V1 to V5).

The results above were taken before the final A0 database with the hooks
existed. ``make b0``, the trial with the sign-off's SPEF and the B0
sign-off have since run on the final databases of runs hooks, release and
clock_vt; their results are in ``runs/hooks.rst``, ``runs/release.rst`` and
``runs/clock_vt.rst``.
