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
   NUM_CORES=1 eco/b0_trial.sh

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
       the round-robin tree only through them, the pointer and the any-found
       net, or through both inputs of a NOR2 root. A buffered register
       output in the fan-in is no tree net.
   * - any found
     - The gate after the tree's exits that is high exactly when a ring's
       ready flop is set, tried with no ring, each ring alone and 16 random
       sets of rings ready.
   * - pick valid
     - The two gates of ``scheduler_unit.withhold`` and the any-found net,
       told apart by their truth tables. Each must be found once.
   * - released ring
     - ``tracker_unit.strobe_q``, ``strobe_ring`` and ``strobe_dir``, which
       load STATUS bits 8 to 0 one cycle later.
   * - unsupported request
     - The translation-failure event at ``registers.xlate_fail_count[0]``
       with completion status bit 7 low.
   * - STATUS write and read
     - The write strobe and address decode in front of
       ``registers.status_release``, and the register read of bit 12 in front
       of ``registers.held_data[12]``.

Logic
-----

The released ring takes the pick in the cycle of the release strobe, when its
direction has egress credit. A released ring is ready on the edge that sets
the strobe, which is one cycle before STATUS holds it, so a pick taken from
STATUS would let the round-robin pick take the ring first and then pick it a
second time. The strobe is one cycle long, so no flag flop is needed. A
release in a cycle withheld for a fill or sweep step is not given priority.

Each pick bit is an AOI22 and an inverter between the round-robin root and
the released ring number. Where synthesis split a root into two nets that are
used apart, the first takes the mux and the second is held low during the
priority pick. The pointer's load enable appears in the netlist as pick
valid, its complement and pick-and-valid terms of two bits. Each of these is
replaced at the pointer by pick valid without the priority pick, so the
pointer holds.

The unsupported-request bit is STATUS bit 12, sticky, cleared by writing 1,
and reset with the core. The event wins over a clearing write in the same
cycle. The spare flop stores the bit inverted, since it has a QN output only,
and its output stays on its scan chain. The A0 netlist has no tie for STATUS
bits 31 to 12, because synthesis removed the constants, so the bit is merged
into the register read ahead of the held response.

Before the change, the script checks on random values that the failure
event is low on a successful completion and that the read and decode nets of
STATUS behave as a read multiplexer. After the change it evaluates every
changed cone over all input values against the intended function: the pick
ring field, each pointer bit against its A0 function, the sticky bit and its
read. The pick check takes the round-robin nets as free inputs, so it is
preceded by a check that the fan-in of each of them reaches no net that the
change drives. The script stops on a mismatch. This was seen with the
released ring number fed to the mux in the wrong polarity, with one input of
the any-found gate moved onto its other input, and with a round-robin gate of
bit 2 connected to the mux output of bit 0.

Results
-------

.. list-table:: Trial at the slow corner (ps), on the placed database of the RINGS = 48 trial run with placement parasitics, and on the globally routed database of the base run with global-route parasitics
   :header-rows: 1

   * - Figure
     - placed A0
     - placed B0
     - routed A0
     - routed B0
   * - worst setup slack
     - -5.3
     - -49.4
     - -6.1
     - -97.3
   * - total negative slack
     - -16.7
     - -1,186.3
     - -21.2
     - -10,416.4
   * - pick loop through the encoded pick
     - 23.8
     - -49.4
     - 10.2
     - -97.3
   * - pick pointer
     - 426.8
     - 328.8
     - 388.7
     - 310.5
   * - released-ring select into the pick
     -
     - -19.6
     -
     - -58.4
   * - sticky bit flop and its read
     -
     - 475.1 and 415.0
     -
     - 409.4 and 387.5
   * - longest new connection (um)
     -
     - 140.7
     -
     - 143.1

Both trials take 28 gates (22 for the priority pick, 6 for the status bit)
and one flop. A new connection is measured in x plus y from each pin that
the change connects to the nearest other pin of its net. The worst slack and
total negative slack include paths at the SRAM macros, whose views are
typical only, so these two figures are estimates.

On the routed database the worst B0 path runs from ``pointer[1]`` through
the first input of the split root of ring bit 1. The spare INVx1 there
drives eight loads at 198 ps of slew. The pick loop has 10.2 ps of slack in
A0, against the 150 ps that the plan keeps for the mux, and B0 misses it by
97.3 ps. The change costs the pick loop 107.5 ps with the global routes.
With placement parasitics on the same database it costs 65.2 ps, from
16.8 ps in A0 to -48.4 ps in B0.

The longest new connection carries the unsupported-request event from the
spare NOR2 near the tracker's completion register to the sticky flop near
the register read, 144.8 um as globally routed. The failure event and the
register read sit about 140 um apart, so one wire of that length is needed
wherever the gate is taken. The longest connection of the pick mux is
42.2 um, from ``strobe_ring[3]`` to the spare cluster beside the pick
register.

The routed database ``6_final.odb`` does not exist yet, so the trial has not
run on it or with an extracted SPEF. The SPEF path was run once on the
globally routed database with a SPEF written from its global routes, only to
see it run, and its figures are not used. Not run: hold timing, the fast
corner, a proof against changed RTL, the GDS XOR, and a testbench run of B0.
