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
as built for a database after the clock tree stage. Parasitics are estimated
from placement before and after the change::

   ODB=build/flow/results/asap7/dma_translator/trial/3_place.odb \
   RESULTS=build/flow/results/asap7/dma_translator/trial \
   NUM_CORES=2 eco/b0_trial.sh

Nets
----

The synthesized netlist keeps the register names of the RTL but not the
names of the nets between them, so every net is found from named registers
by its structure, and the log lists what was matched.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Net
     - Found as
   * - encoded pick
     - traced back from ``scheduler_unit.s3_ring_q`` through buffers and
       inverters to a root net per bit; the fan-in of the roots is checked to
       leave the round-robin tree only through them, the pointer and the
       any-found net, or through both inputs of a NOR2 root
   * - pick valid
     - the AND2 and NAND2 of ``scheduler_unit.withhold`` and the any-found net
   * - released ring
     - ``tracker_unit.strobe_q``, ``strobe_ring`` and ``strobe_dir``, which
       load STATUS bits 8 to 0 one cycle later
   * - unsupported request
     - the translation-failure event at ``registers.xlate_fail_count[0]``
       with completion status bit 7 low
   * - STATUS write and read
     - the write strobe and address decode in front of
       ``registers.status_release``, and the register read of bit 12 in front
       of ``registers.held_data[12]``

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
read. It stops on a mismatch, which was seen with the released ring number
fed to the mux in the wrong polarity.

Results
-------

.. list-table:: Trial on the placed database of the RINGS = 48 trial run, slow corner, placement parasitics (ps)
   :header-rows: 1

   * - Figure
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
   * - released-ring select into the pick
     -
     - -19.6
   * - sticky bit flop and its read
     -
     - 475.1 and 415.0

The change takes 28 gates (22 for the priority pick, 6 for the status bit)
and one flop. The worst B0 path runs from the pointer through the split root
of ring bit 1, where the spare INVx1 drives eight loads with a 203 ps slew.
The pick loop has 23.8 ps of slack in A0, against the 150 ps that the plan
keeps for the mux, and B0 misses it by 49.4 ps. The clock tree and routed
databases were not available, so the trial was not run on them.
