Revision B0 trial
=================

``b0_trial.tcl`` builds the trial B0 netlist on an A0 database from spare
cells alone and times it at the slow corner in the same OpenROAD session. No
instance is added or moved and the clock tree is not touched. Connections are
made with ``dbITerm`` connect and disconnect, and a spare pin that takes
logic leaves its tie. No database is written.

Running
-------

``b0_trial.sh`` takes the database in ``ODB`` and the results folder in
``RESULTS``, which must hold ``spare_cells.tsv``. It reads the flow's slow
Liberty list with the macro views. The constraints are the database's own
SDC from ``RESULTS``, or ``constraints/func.sdc`` with the clock tree taken
as built for a database after the clock tree stage::

   ODB=build/flow/results/asap7/dma_translator/base/5_1_grt.odb \
   RESULTS=build/flow/results/asap7/dma_translator/base \
   NUM_CORES=2 eco/b0_trial.sh

Both timing runs take their parasitics from the same source.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Source
     - Used
   * - SPEF
     - When ``SPEF`` names a file, as ``6_final.spef`` does for
       ``6_final.odb``. The SPEF holds none of the nets that the change
       touches, so after the change each of these gets a placement estimate
       and every other net keeps its extracted values.
   * - global routing
     - By default for a database that holds global routes and no detailed
       routing, such as ``5_1_grt.odb``, or with
       ``PARASITICS=global_routing``. Global routing is kept incremental over
       the change, so the changed and new nets are routed before the second
       timing run.
   * - placement
     - In every other case, or with ``PARASITICS=placement``.

Nets
----

The synthesized netlist keeps the register names of the RTL but not the
names of the nets between them. Timing repair after placement, the clock
tree and global routing then adds buffers, inverter pairs and cloned gates
on any net. Every net is therefore found from named registers by its
structure or its function, through such chains, and the log lists what was
matched. A buffered net is changed at its driver side, so that every branch
carries the change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net
     - Found as
   * - encoded pick
     - Traced back from ``scheduler_unit.s3_ring_q`` through buffers and
       inverters to a root net per bit. The fan-in of the roots must leave
       the round-robin tree only through them, the mask register and the
       any-found net, or through both inputs of a NOR2 root. A buffered
       register output in the fan-in is no tree net.
   * - any found
     - The tree exit, or the gate after one, that is high exactly when a
       ring's ready flop is set, tried with no ring, each ring alone and 16
       random sets of rings ready.
   * - pick valid
     - The two gates of ``scheduler_unit.withhold`` and the any-found net,
       told apart by their truth tables. Each must be found once.
   * - mask
     - The flops ``scheduler_unit.after_pointer_q``, one a ring, and the
       gates of their cones up to the encoded pick, pick valid and the
       registers. A gate of these cones whose output also reaches other
       logic is shared.
   * - released ring
     - ``tracker_unit.strobe_q``, ``strobe_ring`` and ``strobe_dir``, which
       load STATUS bits 8 to 0 one cycle later.
   * - unsupported request
     - The net nearest ``registers.xlate_fail_count[0]`` in its cone that
       depends on tracker registers alone and behaves as the failure event.
       It is constant without a held completion and on a successful one,
       and takes its other level on a completion returned as unsupported
       request. It is used at its driver side.
   * - STATUS write and read
     - The write strobe, an AND2 or NOR2 with the STATUS decode, in front of
       ``registers.status_release``, and the register read of bit 12 in
       front of ``registers.held_data[12]`` before the slot-context response
       joins it.

Logic
-----

The released ring takes the pick in the cycle of the release strobe, when its
direction has egress credit. A released ring is ready on the edge that sets
the strobe, which is one cycle before STATUS holds it, so a pick taken from
STATUS would let the round-robin pick take the ring first and then pick it a
second time. The strobe is one cycle long, so no flag flop is needed. A
release in a cycle withheld for a fill or sweep step is not given priority.

The pick reaches the slices as an encoded number, which each slice decodes
for its own pick. A per-ring override of the slices' pick would need the
released ring decoded to 48 lines and a gate in front of every slice's pick,
well over the 30 gates of the revision, so the released ring is muxed into
the encoded number instead. Each bit is an AOI22 and an inverter between the
round-robin root and the released ring number, which puts two spare gates
between the trees and the slices. Where synthesis split a root into two nets
that are used apart, the first takes the mux and the second is held low
during the priority pick.

The mask must keep its value during a priority pick. Synthesis merged pick
valid into compare terms that the mask shares with the slices' decode, so the
mask has no load enable of its own to hold. The script finds hold points
instead: pick valid, its complement and the withhold flop where gates of the
mask alone take them, and each shared term that depends on pick valid where
it enters such a gate. A hold point is low, or high, whenever the pick is
withheld, and the mask's gates get a copy of it that is forced to that level
during the priority pick. The copy is a NOR2 or NAND2 with the select where
the term's complement exists, a copy of a two-input gate onto a held input,
or else a NAND2 or NOR2 and an inverter.

The unsupported-request bit is STATUS bit 12, sticky, cleared by writing 1,
and reset with the core. The event wins over a clearing write in the same
cycle. The spare flop stores the bit inverted, since it has a QN output only,
and its output stays on its scan chain. The A0 netlist has no tie for STATUS
bits 31 to 12, because synthesis removed the constants, so the bit is merged
into the register read ahead of the slot-context response.

Checks
------

Before the change, the script checks on random values that the read and
decode nets of STATUS behave as a read multiplexer. The failure event is
matched on random values too, with ``tracker_unit.completion_held`` set and
the completion kind 0, so that the completed entry is outstanding in one
draw of eight. The unsupported request is tried on 256 draws. With every
input random, a completion is taken in only one draw of 64, and 64 draws can
miss it.
After the change it evaluates every changed cone over all input values
against the intended function: the priority select over the strobe,
direction and credit, the pick ring field, each mask bit against its A0
function with pick valid low during a priority pick, the sticky bit and its
read. The mask check takes the select as a free input, which holds because
the select is checked first and reaches the mask through no other net. The
pick check takes the round-robin nets as free inputs, so it is preceded by a
check that the fan-in of each of them reaches no net that the change drives.
The script stops on a mismatch. This was seen with the held copy of one
shared mask term connected in the wrong polarity, which failed 5,300
assignments. The script also stops, after its report, when the change takes
more than 30 gates or 8 flops.

Results
-------

.. list-table:: Trial at the slow corner (ps), on the placed and the globally routed database of the full pass on the mask pick loop, with placement and global-route parasitics
   :header-rows: 1

   * - Figure
     - placed A0
     - placed B0
     - routed A0
     - routed B0
   * - worst setup slack
     - -5.7
     - -76.0
     - -30.2
     - -142.9
   * - total negative slack
     - -21.2
     - -837.6
     - -1,793.1
     - -9,360.3
   * - pick loop through the encoded pick
     - 94.8
     - 8.7
     - 24.6
     - -39.1
   * - mask register
     - 136.8
     - 130.5
     - 32.0
     - 54.1
   * - released-ring select
     -
     - -76.0
     -
     - -142.9
   * - sticky bit flop and its read
     -
     - 490.7 and 517.3
     -
     - 446.0 and 489.8
   * - longest new connection (um)
     -
     - 155.1
     -
     - 153.5

Both trials take 34 gates and one flop, which is four gates over the 30 of
the revision, so the script stops after its report. The priority select takes
3 gates, the pick mux 12, the mask hold 13 and the status bit 6. The hold
found eleven hold points: pick valid and its complement, which take 2 gates,
and nine compare terms shared with the slices' decode, which take 11. With
the encoded pointer of the earlier A0, whose load enable survived synthesis
as a few nets, the hold took 4 gates and the whole change 28. The revision
fits only if A0 keeps pick valid out of the compare terms that the mask
shares with the slices.

The pick loop runs from a ring's ready flop through the trees and the mux
into the slices. It loses 86.1 ps with placement parasitics and 63.7 ps with
global routes, mostly in the spare INVx1 after each AOI22, which drives the
16 or 17 loads of the round-robin root at up to 257 ps of slew. The worst B0
path starts at ``scheduler_unit.credit_q[1]`` and runs through the priority
select, whose spare NOR2 and INVx1 drive 10 and 11 loads, into the same mux.
The worst slack and total negative slack include paths at the SRAM macros,
whose views are typical only, so these two figures are estimates. The rise
of the mask register's figure on the routed database was not examined.

The longest new connection carries completion status bit 7 from the tracker
to the next-state AOI22 beside the sticky flop, which the failure event also
reaches over about the same distance. A new connection is measured in x plus
y from each pin that the change connects to the nearest other pin of its
net.

The routed database ``6_final.odb`` of this pass did not exist when the
trial ran, so neither it nor an extracted SPEF was used. Not run: hold
timing, the fast corner, a proof against changed RTL, the GDS XOR, and a
testbench run of B0.
