dma_translator specification
============================

Design
------

The dma_translator translates the DMA addresses of the four xHCI host
controllers of the server I/O die, whose device slots are assigned to guests.
Each controller sends requests that carry a guest address. The engine queues
every request on its transfer ring, picks one ready ring per cycle, tags the
request with its slot's guest function and requester ID, translates the guest
page through an 8-way cache of 2,048 pages, and issues the request on AXI4 AR
(read) or AW (write). A miss is sent to the IOMMU as a translation request, and
only the ring that missed waits for the completion. The IOMMU can invalidate
cached translations at any time.

The block is implemented flat, as one level named ``dma_translator``, in ASAP7
at 800 MHz at the SS corner (0.63 V, 100 C). Ports, formats, registers and the
outcome of colliding requests are given in the interface document. This
document gives the implementation.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 60 14

   * - Unit
     - Contents
     - Estimate (cells)
   * - ``xhc_port`` x4
     - two-entry skid register with registered ready, slot-context read on
       acceptance and the word held with each request
     - 2,400
   * - ``intake``
     - round-robin among the four ports, ring table, free list of 256
       entries, link table (256 x 9 flops), intake macros
     - 9,000
   * - ``ring_slice`` x RINGS
     - ring key, head, next head, tail, pending and occupancy counts,
       blocked flag, wait entry
     - 12,800
   * - ``scheduler``
     - round-robin pick over RINGS by a parallel-prefix tree, pointer held
       as the mask of the rings after the last pick, egress credits, B0 hook
       muxes and pointer gate
     - 1,500
   * - ``lookup``
     - set address, eight tag compares, way select, permission check, PLRU
       state (256 x 7 flops)
     - 7,000
   * - ``miss_tracker``
     - 16 entries, merge match, free-entry queue, IOMMU request, completion
       and fills
     - 6,500
   * - ``invalidate``
     - sweep sequencer, tracker clearing, drain marker, acknowledgement
     - 800
   * - ``egress``
     - AR and AW queues of 10 entries, credits
     - 3,000
   * - ``cfg_node``, ``csr``
     - ring node (cfg_clk), handshake crossing, registers and counters
       (clk), B0 status hooks
     - 3,500
   * - spares
     - clusters of gates and scan flops
     - 1,200
   * - clock gates, synchronizers
     -
     - 300
   * - buffers
     - hold buffers at macro inputs, clock tree, repair
     - 4,000 to 6,000

The estimates were made at RINGS = 64 and add up to 52,000 to 54,000 cells.
The first synthesis counted 91,127 cells at 64 rings and 80,363 at 48, so
RINGS is set to 48, the lowest legal setting. The counts of the synthesis
netlist and of the final layout are given in `Sizes and margins`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.25 ns in ``func``, 10 ns in ``shift``
     - every register and macro except the ring node
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - configuration ring node

Each domain has its own reset input and a ``reset_sync`` synchronizer, whose
two flops take the assertion asynchronously and pass the release after two
edges of the domain's clock. The ring node takes that output. The core reset
then passes two more ``clk`` flops, so the core's registers and ports see the
assertion on ``clk`` edges alone, as a timed synchronous reset. Every register
other than the synchronizers' first two flops resets synchronously, because
the ASAP7 scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Reset
     - Effect of this reset alone
     - Minimum assertion
     - Why that is enough
   * - ``rst_n``
     - Clears every ``clk`` register, the egress queues and the tracker.
       AXI valids, ``iommu_req_valid``, ``iommu_invalidate_done`` and every
       ready output go low. The IOMMU interface logic in the notch takes the
       same reset, so nothing outstanding survives on either side. After
       release the clearing sweep runs for 256 cycles. The ring node keeps
       running and forwards packets.
     - 2 ``clk`` cycles with the clock running
     - The core reset is low from the second ``clk`` edge after the
       assertion until the fourth after the release, so every synchronous
       register sees at least four reset edges. The notch logic's reset
       acts on the same edges, so the transfers of the first three edges
       are discarded on both sides. Nothing in the ``cfg_clk``
       domain needs to see the reset (see `Configuration ring and
       crossing`_).
   * - ``cfg_rst_n``
     - Clears the ring node only. The ring output goes idle, and a register
       access in flight is lost without a response. The core, its registers
       and the slot contexts keep running and keep their values.
     - 2 ``cfg_clk`` cycles with both clocks running
     - The node's held request is low for at least 20 ns, while the ``clk``
       side needs three ``clk`` cycles (3.75 ns) to see it low and drop its
       acknowledgement. The acknowledgement is therefore low before the node
       leaves reset, and an access still in progress is finished without
       one.

The resets are independent and may overlap in any way. No port accepts a
transfer while the logic behind it is in reset or in the clearing sweep. The
ready and valid outputs are registers with a synchronous reset, and they change
only on ``clk`` edges. The core reset acts on the third ``clk`` edge after the
assertion of ``rst_n``, so a transfer on any of the first three edges still
takes place and the reset discards it. From the fourth edge until the end of
the clearing sweep every ``xhcN_req_ready`` and ``iommu_cpl_ready`` is low, no
AXI or IOMMU request is presented, and register accesses wait. The readies rise
on the 261st ``clk`` edge after the release. While ``cfg_rst_n`` is
asserted the node ignores ``cfg_in_valid`` and keeps ``cfg_out_valid`` low.
With ``test_mode`` high both synchronizers are bypassed.

Pipeline
--------

A request moves through the stages below. Each row names the clock edge and the
work done in the cycle that ends on it. E0 is the edge on which the controller
handshake completes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Stage
     - Work
   * - E0
     - port
     - The port's skid register takes the request, and the port's
       slot-context macro reads the request's slot.
   * - E1
     - arbitrate
     - Round-robin among the four ports, ring-table match on controller,
       slot and endpoint. The winner's slot-context word, held in the port
       since E0, is registered with it.
   * - E2
     - enqueue
     - Ring slice allocated on a first request, entry taken from the free
       list, intake macros written, the slice's pending count raised.
   * - E3
     - pick
     - One ready ring picked, its head entry registered as an encoded ring
       number and entry number.
   * - E4
     - read
     - The intake macros read the head entry.
   * - E5
     - lookup
     - The entry's set index reaches the tag and data macros of all eight
       ways.
   * - E6
     - compare
     - Tag compare, way select and permission check registered. A replay
       reads its tracker entry here.
   * - E7
     - issue
     - A hit or replay enters the AR or AW egress queue, whose head drives
       the port, so valid is high after E7. A miss is handed to the tracker.

The E1 match sees the E2 result. A request whose key equals the one being
allocated at E2 takes that slice, a slice is not released while a matched
request is in E1 or E2, and the free counts seen at E1 count the E2 allocation.
Each controller keeps a reserve of 16 intake entries and 4 ring slices, so a
controller with nothing queued is never shut out.

The hit latency is 7 cycles from E0 to valid on AR or AW, without contention,
and 8 cycles when the request's pick falls in a cycle withheld for a waiting
fill or sweep step (see `Fill and sweep slots`_). The limit is 9. The two spare cycles are held for two registers that placed
timing may call for: one between the tag compare and the way select, and one
that holds the set index before it fans out to the sixteen cache macros. Each
adds one cycle to the latency and one stage to the credit count below.

The pipeline sustains one request per cycle on hits. A ring is ready when it
has a request not yet picked, is not blocked, and the egress queue of its head
request's direction has credit. Each ring slice keeps its head and the entry
after it, so one busy ring alone also issues a request per cycle. The ready
mask, the prefix tree and the pointer close in one cycle, and a blocked ring is
never picked, so it costs the others no pick slot. The pointer is held as the
mask of the rings after the last pick, so no decode stands in front of the
trees, and each slice decodes the encoded pick as the last gate before its
registers. The picked request is gathered from the slices' own decoded picks,
so the encoded pick drives only the slices, the pointer and the ring
register.

A pick advances the ring's head at once. When a request misses, the ring's
younger requests in the E3, E4 and E5 registers and the pick of the same cycle
are squashed, the head returns to the missed entry, and the ring is blocked.
The missed request is always the ring's oldest unissued request, because every
older one has already entered egress. The lookup pipeline never stalls.
Requests of a ring enter the egress queues in ring order. An intake entry
returns to the free list when its request is accepted on AR or AW, and a slice
is released when its occupancy is zero, that is when its last request enters
an egress queue, which may be before that request is accepted on AR or AW.

Egress queues
~~~~~~~~~~~~~

The scheduler picks a ring only if its direction's queue has room for every
request already picked. The credit counter of each direction is decremented by
a pick and incremented, one cycle late, by an acceptance on the port, since the
acceptance is registered at the east edge before it reaches the scheduler.

.. list-table:: Entries needed for one request per cycle in one direction
   :header-rows: 1

   * - Term
     - Nominal
     - At the 9-cycle limit
   * - picks in flight between E3 and the queue
     - 4
     - 6
   * - the pick of the current cycle
     - 1
     - 1
   * - the head entry being accepted
     - 1
     - 1
   * - registered credit return
     - 1
     - 1
   * - total
     - 7
     - 9

Each queue holds 10 entries, one above the limit. With all traffic in one
direction and the port always ready, the engine therefore issues one request
per cycle even with both spare stages in use (design review item R6).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 8 44

   * - Use
     - Macro
     - Size (um)
     - Count
     - Organization
   * - intake
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - two banks of 128 entries, each two macros wide (128 bits), with one
       read and one write port
   * - slot context
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 4
     - one per controller, one word per slot
   * - cache tags
     - ``fakeram7_256x34``
     - 8.93 x 42
     - 8
     - one per way, 256 sets
   * - cache data
     - ``fakeram_256x64``
     - 16.72 x 42
     - 8
     - one per way, 256 sets

The word formats are in the interface document. The cache holds 8 ways of 256
sets, 2,048 pages, indexed by guest page number bits 7:0. The kit ships no
usable model for the 128x64 macros, so the project models all four kinds behind
their wrappers. The slot-context, tag and data macros are single port. A tag or
data write takes the slot of the stage that reads that macro, and a ring access
to a slot-context macro takes a cycle in which its port accepts no request. The link table
(256 x 9), the PLRU state (256 x 7) and the free list are flops.

Misses and the tracker
----------------------

The tracker holds 16 entries, each matched on guest function and guest page
number.

.. list-table:: Entry states
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning
   * - free
     - Unused, or reserved for the ring at the head of the free-entry queue.
   * - requested
     - A translation request is waiting for the IOMMU request port or has
       been accepted there. Rings that miss on its page merge with it.
   * - completed
     - The completion has arrived. The entry holds the result until every
       ring waiting on it has replayed its head request and its fill is
       written. Rings that miss on its page merge with it if it holds a
       success that no invalidation has cleared.

A miss is handled at E7 in this order:

1. If an entry matches that is requested, or completed with a success not
   cleared, the ring waits on it, and no request is sent.
2. Otherwise, if a free entry is not reserved for another ring, the ring takes
   it and a translation request is sent.
3. Otherwise the ring joins the tail of the free-entry queue.

A failed completion is never merged with, so it is never reused by later
misses, and a later miss on its page sends a new request. At most one request
for a page is outstanding at a time. Requested entries are presented on the
IOMMU request port in round-robin order, one at a time.

A freed entry is reserved for the ring at the head of the free-entry queue and
releases that ring alone. If the ring's replay no longer needs a new entry,
because it hits or merges, the reserved entry is treated as freed at once and
offered to the next queued ring (design review item S4).

A successful completion leaves a fill pending in its entry, which writes the
PLRU victim way of the set (see `Fill and sweep slots`_). The rings waiting on
a completed entry are released one at a time, at most one per cycle. A release
sets the tracker's release strobe (``released_strobe``) for the next cycle,
with the ring in ``strobe_ring`` and its head request's direction, and the
strobe loads STATUS bits 8:0. A release is made only in a cycle that meets both
conditions:

- The next cycle is not withheld (see `Fill and sweep slots`_), so the strobe
  always falls in a cycle in which a pick is made.
- The ring's head direction has credit for two picks, the pick of the release
  cycle and one more, so the released ring is ready in the strobe cycle.

The ring released is the lowest-numbered waiting ring whose head direction has
that credit. A ring without it is passed over and released once the credit is
there, and no release is made in a cycle before a withheld one. A ring released from the free-entry queue to its
reserved entry takes the release slot of its cycle ahead of a completion's
release and sets no strobe. The revision B0 priority select is the strobe
alone, which this rule makes safe (design review item H1).

A released ring replays its head request. The replay reads the tracker at E6
and, if the entry is still completed and still lists the ring, uses the entry's
result, whether or not the line has been filled or has been evicted since. The
entry is freed when its last waiting ring has replayed and its fill has been
written. A failed completion (status other than success) is never cached, and
the replays are issued untranslated.

Fill and sweep slots
--------------------

The tag and data macros are read at E5 by the request picked two cycles before.
A fill or a sweep step uses the E5 slot of a cycle in which no request reaches
E5, either because no pick was made two cycles before or because the pick was
squashed. A fill takes two steps, the tag probe of its set and the write of the
victim way's tag and data. A sweep step reads a set or writes its matching
ways.

While a fill or sweep step waits, the scheduler counts the cycles and withholds
the pick in every fourth one, which frees the E5 slot two cycles later. A
waiting step is therefore served within six cycles, so steady hit traffic
cannot hold off a fill or an invalidation (design review item S1). The pipeline
model confirms the bound. A step can wait five cycles when it starts just
behind a run of picks. Without a waiting fill or sweep step no pick is
withheld. The count does not look at whether the step needs the slot, so a
fill still in its tag probe also withholds a pick, and a request picked one
cycle later then reads 8 cycles of hit latency. In the workload test the
first latency probes start while the warm-up's last fills are queued, so
whether one probe meets a withheld cycle follows the warm-up's phase: the
figure reads 8 on the RTL of 338d7a1 and 7 on that of 9e0c2bf, and 8 on
either with other seeds.

Pending fills are written lowest entry first and have priority over sweep
steps. ``iommu_cpl_ready`` does not wait for fills. It is low only in reset,
during the clearing sweep and while an invalidation runs.

Invalidation
------------

An invalidation request arrives on the completion port and is handled alone.
``iommu_cpl_ready`` is low from its acceptance until its acknowledgement. The
sweep starts only when no fill is pending, so every completion accepted before
the invalidation has been written before its sweep.

.. list-table:: Sweep steps
   :header-rows: 1

   * - Scope
     - Steps
     - E5 slots
     - Cycles without traffic
   * - page
     - read the set, then write the matching way invalid if a way matches
     - 1 or 2
     - a few
   * - guest function
     - read each of the 256 sets, then write the matching ways invalid in
       each set that holds one
     - 256 to 512
     - 265 to 521
   * - all
     - write every way of each of the 256 sets invalid, without a read
     - 256
     - 263

At the last write the tracker's completed entries that match the scope are
cleared. Rings still waiting on a cleared entry are unblocked at once, and
rings whose replay is in flight lose their claim on it. Their replays miss
again and send new requests, whose completions follow the invalidation on the
ordered completion port.

The last write is the boundary for the acknowledgement. A request that read the
tag macros at E5 before it, or read a tracker entry at E6 before it, may carry
the old translation. After the last write the only such request still in the
pipeline is the one in the E6 register, because the write took the E5 slot. The
drain marker is therefore placed no earlier than the next edge, behind that
request, by recording the number of entries in each egress queue. With a spare
stage between E5 and egress in use, the marker waits one more edge for each.
Placing it later only delays the strobe.
``iommu_invalidate_done`` is asserted for one cycle, with the tag, on the edge
on which both recorded counts reach zero.

The strobe means only that no address translated with the old mapping is left
in the engine. Acceptance on AR or AW does not complete a transfer, so the
IOMMU interface logic must itself wait for the transfers outstanding in the
fabric before it reports the invalidation complete (design review item S3).

Under full hit traffic a waiting fill or sweep step gets an E5 slot within six
cycles, and each step that waits behind it within four cycles of the one before
(see `Fill and sweep slots`_). With 16 fills pending, the fills and the sweep of
a page found in the cache need 34 slots, 138 cycles. From the last write the marker is placed three edges later,
it finds at most ten entries ahead of it in each queue, which drain at one a
cycle, and the strobe takes one more edge. The bounds below add these 14
cycles to six cycles for the first slot and four for each later one. A page
that no way holds needs no write, and its strobe comes four cycles sooner.

.. list-table:: Cycles from acceptance to the strobe, at most, with AR and AW always ready
   :header-rows: 1

   * - Scope
     - E5 slots with 16 fills pending
     - Full hit traffic and 16 fills pending
   * - page
     - 34
     - 152
   * - guest function
     - 544
     - 2,192
   * - all
     - 288
     - 1,168

Clearing sweep
--------------

The cache tags hold the valid bits and the slot contexts hold each slot's valid
and enable bits, and SRAM powers up with any contents. After the release of
``rst_n`` the clearing sweep therefore writes zero to every word of the eight
tag macros and the four slot-context macros, one address a cycle in all twelve
at once (design review item S2). It takes 256 cycles. During it no controller
port is ready, ``iommu_cpl_ready`` is low, and register accesses wait. An
unprogrammed slot then reads as not valid, so its requests are issued
untranslated.

Configuration ring and crossing
-------------------------------

The ring node runs on ``cfg_clk``. It passes a packet for another node, or a
response, to its output one cycle later. A request for this node is taken off
the ring, and its register access is handed to the ``clk`` domain by a
four-phase handshake. The node holds the address, write flag and data in
registers and raises ``access_req``. The register side synchronizes it with two
flops, performs the access, and raises ``access_ack`` with the read data and
error flag held in registers. The node synchronizes the acknowledgement, drops
its request, and starts the response once the input is idle. The register side
drops its acknowledgement when it sees the request low, and the node starts no
new request until it sees the acknowledgement low.

The register side raises ``access_ack`` only for an access during which
``access_req`` stayed high. A request that falls while its access is in
progress (``cfg_rst_n``) is finished without an acknowledgement. Otherwise a
new request raised after a ring-node reset could receive the response of the
access that was in flight.

Each request's slot-context word is read on the edge that accepts it and is
held with the request in the port. A slot-context access takes its macro in a
cycle in which the port accepts no request, and the port drops
``xhcN_req_ready`` for one cycle to make room for it. Requests accepted from
that controller before the access therefore use the old word and later ones
the new (design review item R3), however long they wait in the port.

Register and slot-context accesses start only after the clearing sweep. A
slot-context access whose request falls before the port has served it is
dropped, so an acknowledgement answers only the access that was performed,
and the held read data do not change until the next access starts. An access
in flight across a core reset is answered once and is served before the reset,
after the sweep or both. A read returns the value before or after the reset,
and a write served only before the reset is cleared by it; its response may
then come during the sweep.

For an access that no core reset meets, the first flit of a response is driven
on the seventh ``cfg_clk`` edge after the edge that takes the request's last
flit, for a register and a slot-context access alike, because the node starts
the response only once it sees the acknowledgement low and its input idle.
Every path between the two domains is bounded by a maximum delay of one ``clk``
period, so the held data settle before the synchronized request or
acknowledgement is seen.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``cfg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.25 ns
     - 10 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Every flop is a scan flop. In ``shift`` every clock gate is open through its
test enable and both reset synchronizers are bypassed. There are eight chains,
stitched in the layout. Chains 0 to 6 hold the ``clk`` flops, about 2,150 each,
and chain 7 holds the ``cfg_clk`` flops of the ring node. A chain never spans
two clocks, so no lockup latch is needed, and no chain ends on a synchronizer's
first stage. Clock gates are ICGx1 cells with a test enable, and they and the
synchronizers sit behind wrappers.

Spare cells
~~~~~~~~~~~

Spare clusters take at least 2% of the cell area. They lie on a grid of at most
42 um pitch, so every core point is within 30 um of one, with one more cluster
beside the scheduler's pick register. Each cluster holds about 40 cells: scan
flops on ungated clock leaves, already on the scan chains, and NAND2, NOR2,
inverter, AOI22 and XOR2 gates with tied inputs. Spare gates have no mux, so a
B0 mux is an AOI22 with an inverter.

Revision B0 hooks
~~~~~~~~~~~~~~~~~

B0 adds two changes by a metal-only ECO within 30 gates and 8 flops from the
spares, with no instance added or moved and the clock tree untouched:

1. A ring released by a completion wins the next pick once, ahead of the
   round-robin pointer, which it leaves unchanged.
2. STATUS bit 12 is a sticky flag, set by any completion returned as
   unsupported request and cleared by writing 1 to it.

A0 carries hooks for both. Each hook is a kit cell in a module of
``rtl/eco_hooks.v`` that synthesis keeps as a hierarchy, so that no constant is
propagated through it and the B0 change is made by name on A0's routed
database. Before the floorplan, ``flow/hooks.tcl`` marks the tie cells, the
inverter, the event load and the clearing gate dont_touch, with their output
nets and the event net, so that neither dead-logic removal nor tie repair
touches them.

.. list-table:: Hooks as placed in A0
   :header-rows: 1
   :widths: 44 16 40

   * - Instance
     - Cell
     - Function in A0
   * - ``scheduler_unit.hook_select_unit/select_tie``
     - TIELOx1
     - drives the priority select low
   * - ``scheduler_unit.hook_select_unit/select_inv``
     - INVx2
     - inverted select
   * - ``scheduler_unit.hook_select_unit/pointer_gate``
     - AND2x2, SLVT
     - pointer load enable, the pick's valid and the inverted select
   * - ``scheduler_unit.hook_pick[k].mux/mux``, k = 0 to 5
     - AO22x2, SLVT
     - bit k of the encoded pick, from the trees or, with the select high,
       from the released ring (``strobe_ring``)
   * - ``registers.hook_status/bit12_tie``
     - TIELOx1
     - STATUS bit 12
   * - ``registers.hook_status/event_load``
     - BUFx2
     - load of ``hook_unsupported_event``, a translation completion with
       status 1 for an outstanding entry
   * - ``registers.hook_status/clear_gate``
     - AND2x2
     - ``bit12_clear``, the STATUS write strobe and write data bit 12,
       without a load

The encoded pick passes the hook muxes before it reaches the slices, the
pointer and the pick register, so the A0 pick loop is timed and closed with
them in it. The release rule of `Misses and the tracker`_ lets the B0 select be
the release strobe alone: the strobe never falls in a withheld cycle, and the
released ring is ready in the strobe cycle. The select and the ring come from
the tracker's strobe registers and not from STATUS, which is loaded one cycle
later, when the round-robin may already have picked the ring.

The B0 RTL is A0's with ``eco/b0.patch`` applied to a copy, which ``make
b0_rtl`` writes to ``build/b0/rtl``. It changes only the hooks and their
connections:

- ``released_strobe`` drives the priority select, and the select tie stays in
  place with its output open. In a strobe cycle the muxes pass
  ``strobe_ring``, and the pointer gate holds the pointer, so the round-robin
  order goes on as if the priority pick had not been made (design review item
  R10). The AO22 muxes, the inverter and the pointer gate are unchanged, so
  the pick loop changes only by the select's driver, which starts at a flop.
- STATUS bit 12 is the flop ``unsupported_seen`` in ``eco_hook_status``. Its
  next state is the event, or the bit held while ``bit12_clear`` is low, so
  an event wins over a clearing write in the same cycle. It is reset
  synchronously with the other status bits, because the spare scan flops have
  no reset pin. The bit tie stays in place with its output open.

The select needs no logic, and the sticky bit needs about five NAND2, NOR2 and
inverter cells and one spare scan flop on an ungated clock leaf, so both fit
the spare budget. The B0 netlist is built from spares on A0's final database,
routing only the changed nets. It must match the B0 RTL in simulation and be
proved equivalent to it, and a GDS XOR against A0 must be empty outside metal
and via layers.

The testbench runs on both revisions. ``design_b0.json`` builds it on the B0
RTL with the define ``REVISION_B0``, which also tells the reference model to
expect the sticky bit. The tests ``priority`` and ``sticky`` check the B0
behaviour at the ports, as the interface document gives it, and
``tests/b0_bench_fails.sh`` shows them failing on copies of the B0 RTL with a
planted fault: a priority pick that loads the pointer, a release in a withheld
cycle, a release without credit, and a clearing write that wins. The release
rule itself is asserted inside the scheduler by ``tests/release_rule.sh``,
since the testbench stays at the ports, and ``tests/release_rule_fails.sh``
shows the assertion firing on a copy of the RTL without the rule.

Floorplan
---------

The outline is an L. The IOMMU interface logic takes the northeast notch, 40%
of the width and 35% of the height. The first trial outline is 180 x 257 um,
which puts the notch's inner corner 90 um below the north edge. That strip is
tall enough for two 42 um macros stacked. The final outline is set at RTL
freeze to 52% utilization, counting standard cells, taps and macros over the
L-shaped core, with the height kept at 246 um or more so that the strip stays
86 um tall. If a flow step cannot take a polygonal die, the bounding box with
blockages on every layer over the notch stands in.

Run freeze, on the frozen RTL, used a 196 x 280 um die sized from the first
pass's cell area and reached 50.01% (cells and taps 12,035 um2 and macros
11,146 um2 over an L core of 46,350 um2). At that area, 52% needs a die of
about 192 x 275 um, an L core of about 44,590 um2. Run mask, on the
192 x 275 um die with the pick loop's mask and the clock tree plan, reached
54.52%, so the die became 196 x 281 um. Run outline reached 52.46% on it
(cells and taps 13,241 um2 and macros 11,146 um2 over an L core of
46,486 um2), and run full 54.45%, so the die became 200.48 x 287.43 um,
derived in `Sizes and margins`_, and then one row taller for the bump grid
(200.48 x 287.70 um).

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - controller ports 0 to 3, controller 0 to the north
     - 456
   * - east, below the notch
     - AR and AW
     - 232
   * - notch inner edges
     - IOMMU request, completion, invalidation acknowledgement
     - 170
   * - south
     - configuration ring, scan, clocks and resets
     - 56

Data flow from west to east. Each controller's port registers and its
slot-context macro sit on the west edge, the four intake macros form a column
east of them, and the ring table, link table, ring slices and scheduler fill
the centre of the west arm. The lookup hub (way select, permission check, E6
registers, PLRU) sits at the notch's inner corner, with the miss tracker and
the IOMMU port logic against the notch's inner edges. The egress queues sit
between the hub and the east edge below the notch. The ring node, registers
and scan ports are on the south edge.

The sixteen cache macros form two groups of four ways. Every macro is placed in
R0, R180, MX or MY. ASAP7 SRAM abstracts may be mirrored but never turned by 90
degrees, since the process has one gate direction. All macro signal pins are on
one 42 um edge (M4), with read data in its lower half and address, enables and
clock at its upper end, and the macros block M1 to M4.

.. list-table:: Cache groups
   :header-rows: 1
   :widths: 16 36 24 24

   * - Group
     - Place
     - Tag
     - Data
   * - north, ways 0 to 3
     - west arm, north of the inner corner, against the notch
     - MY
     - R0
   * - south, ways 4 to 7
     - under the notch, below a 12 um hub strip, with a 12 um strip to the
       east edge for egress
     - MY
     - R0

Each group has two levels of 42 um, with two ways a level. A way's tag and
data macros face each other across a vertical channel of 10 um, which holds
the pins, the way's tag compare and room for about five hold buffers for each
macro input. A level reads tag, channel, data, tag, channel, data from west to
east and is 71.4 um wide. Both levels stack to 84 um in the 90 um strip north
of the inner corner, and the north group leaves 36 um of that strip to the
west. Under the notch the south group, 71.4 um wide with the east strip beside
it, reaches 12 um west of the inner corner. The south group uses the north
group's orientations, so its read data sit in the lower half of each macro,
away from the hub. Flipping it (R180 and MX) would bring them to the hub and
shorten the cache return by about 42 um; this has not been run. Only eight hit bits
and the selected data travel from the channels to the hub. Orientations and
channel widths are written in the floorplan script, and the CI floorplan check
holds the layout to them.

Power
-----

Signals use M1 to M7. Supply straps are on M8 (east to west) and M9 (north to
south) only. The standard-cell rails on M1 and M2 and the macros' M4 supply
pins are joined to the grid by via stacks. The straps of both layers come in
VDD and VSS pairs at a 4.4 um pitch, about half the narrowest macro width
(8.36 um), so that every macro is crossed by both rails, and most macros by
two straps of each. The M9 straps are 1.2 um wide. The M8 mesh runs over the macros
as well as over the cells, so that the M9 straps above a cache group are tied
together along their whole length instead of being fed from the group's edge
alone. The M8 straps are 0.48 um wide, below the width at which the technology
LEF asks for 0.5 um of spacing, so that fewer macro stacks are lost beside
them.
The grid generator builds the core grids first and the macro grid against the
finished straps, because it keeps the M8 straps of other grids off the area of
a macro grid and would cut the mesh at every macro. It leaves out a macro stack that would come too close to an
M8 strap of the other supply, about a third of them. The grid is fed at the
bump points, modelled as source points on the M9 straps at a 50 um pitch for
each rail, spread over the width of a 16 um pad: a bump feeds every M9 strap of
its net whose centre line lies under the pad. ``scripts/power_sources.tcl``
writes the source table of the sign-off configuration from the floorplan
database, and the floorplan check fails when the committed table differs from
it.

The block is one level, so it holds the whole static IR-drop limit of 3% of the
supply on each rail (21 mV at 0.70 V, the typical corner at which the drop is
analysed). The grid is designed to 1.5% from the source points to the via
stacks, and leaves 1.5% for the via stacks, the rails and the macro pins. The
requirement takes 3 mW for each 256x64 macro and 2 mW for each smaller macro
(56 mW for the 24 macros). The sign-off adds the locked figures to each macro's
own Liberty power at the workload (2.28 mW for each 256x64, 256x34 and 256x32
model and 4.43 mW for each 128x64 register file), so it charges the macros
119.4 mW, and the grid is sized for that. The cells' power comes from the
activity of the sustained workload run. The platform gives M8 and M9 no
resistance, so the flow sets them from the extraction rules before its own drop
analysis.

The bump grid sets the die's height. With VSS bumps at y = 37.5 + 50k um, the
north row (287.5 um) fell 0.07 um outside a die of 287.43 um, and the
northeast cache macros, next to the notch, which holds no bump of the block,
were 36 um from the nearest VSS bump (3.20% of drop on VSS in run ``hooks``).
The die is therefore one row taller, 287.70 um, which puts that row over the
block's north edge and stays under the locked die area (57,678 um2 against
57,700 um2). ``scripts/ir_trial.tcl`` measured the change on the floorplan
database before the run, with the cells of run ``hooks`` at their places
(``runs/ir_outline.rst``).

The rails reach the M9 straps through via stacks that pass the M8 straps,
which the grid generator does not consider. After the grid is built, a stack
is removed where its M8 landing meets a strap of the other supply (a short) or
comes within the M8 spacing of any strap, and a stack inside a strap of its own
supply ends at the strap. Partial stacks at row ends that leave an M5 landing
of a width the rule deck forbids are removed too. The remaining stacks keep
two columns of cuts between M2 and M8, so that M3, M5 and M7 wires can pass
beside them. The floorplan check fails on any M8 landing within 60 nm of a
strap. A rail under a strap of the other supply loses its stacks along that
strap, and an 18 nm rail fed only at its ends drops far too much. Before global
routing, each rail gets a short M3 jumper to the next rail of its supply at
every stack column of that rail where it has no stack of its own (7,719
jumpers in run ``mask``), and the flow stops if a rail is still left without a
stack.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - corners
     - setup and hold at SS (0.63 V, 100 C), hold also at FF
   * - setup uncertainty
     - 3% of the period (37.5 ps for ``clk`` in ``func``, 300 ps for 10 ns)
   * - hold uncertainty
     - 10 ps
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAM macros, which
       have only a typical view
   * - port driver
     - ``BUFx2_ASAP7_75t_R`` on every input, clocks included
   * - port load
     - 10 fF on every port
   * - scan ports in ``shift``
     - the same driver and load, 4 ns input and output delay
   * - asynchronous inputs
     - ``rst_n``, ``cfg_rst_n`` and every path between the domains carry a
       maximum delay of 1.25 ns without clock latency, and no hold check
   * - static inputs
     - ``scan_en`` and ``test_mode`` held by case analysis in each mode

Port budgets count from the mean clock arrival at the registers. Controller
ready and the AXI and IOMMU outputs come straight from registers, and every
input goes to a register near its pins, so each port path is one register and
its wire.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left inside, after uncertainty
   * - controllers
     - 625 ps
     - 587 ps
   * - AXI
     - 560 ps
     - 652 ps
   * - IOMMU
     - 440 ps
     - 772 ps
   * - configuration ring
     - 4 ns
     - 5.7 ns

Two loops are known to be critical. The pick loop (ready mask, prefix tree,
pointer mask, and the blocked mask that fans out to every ring slice) must
close with 150 ps of slack for B0. The cache return (784 bits from sixteen
macros to the compares and the way select) closes at E6 and has the first spare
stage held for it. Placed timing at SS, with scan flops, clock gates, derates
and uncertainty, must come within 5% of the period before the flow goes
further.

The clock pin sits a third of the way along the south edge, near the centre of
the sinks, and the tree's trunk is routed on M6 and M7. Insertion delay is
planned under 300 ps and skew under 40 ps at SS, with the pick loop's group
(the slices' ready and pick flops and the scheduler's registers) within
20 ps below its common point, measured by the project's own script. The
tree builder builds the port nets alone, so each clock gate drives its
registers directly; wide gates are split into copies of at most 16
registers within 30 um, and each gate is sized from x2 to x5 by its load.
Leaves take at most 20 registers within 30 um, the trunk has a repeater
every 60 um, and every tree cell, clock gate and delay buffer is SLVT from
the tree stage on. The spare flops join functional leaves within 20 um, and
each SRAM's clock pins take a buffer of their own fed beside the nearest
leaf. A sink that the builder leaves off its tree, as it left one gate copy
of 1,469 at the 187.60 um outline, joins the nearest leaf of its clock. In
run repair at 187.60 um (``runs/repair.rst``) this gave 3,161 clock cells,
338.3 ps of insertion, 85.9 ps of skew and 21.4 ps in the pick loop's group
at the flow's extraction, so none of the three targets is met; the
rehearsal on a 184.72 um outline read 281.5 ps, 54.4 ps and 21.2 ps, and
release 1.1 had 7,728 cells, 379.9 ps and 64.6 ps.

Sizes and margins
-----------------

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Area each (um2)
     - Count
     - Area (um2)
   * - ``fakeregfile_128x64``
     - 280.9
     - 4
     - 1,124
   * - ``fakeram7_256x32``
     - 351.1
     - 4
     - 1,405
   * - ``fakeram7_256x34``
     - 375.1
     - 8
     - 3,001
   * - ``fakeram_256x64``
     - 702.2
     - 8
     - 5,618
   * - total
     -
     - 24
     - 11,147

The macro areas above are the LEF outlines, which the floorplan and the
utilization use. The Liberty areas of the tables below are smaller (10,904 um2
for the 24 macros).

Cell count
~~~~~~~~~~

The planned size is taken from the synthesis netlist of the frozen RTL at
RINGS = 48. Flops, clock gates, macros and the hook cells carry the instance
name of their unit (``slices[7].slice.head_q[3]``). Synthesis flattens the
design and maps its logic in one pass, so the gates carry no unit in their
names. A gate is counted with the unit whose cells take most of its output,
and a gate that drives only output ports with the unit of its inputs, so logic
between two units counts with the receiving unit. Clock gates and the
synchronizers' flops have their own row. Areas are the Liberty areas at SS of
each cell's own threshold voltage. ``scripts/unit_table.py`` writes the tables
of this section from the netlists (``python3 scripts/unit_table.py
RESULTS/1_synth.v``, and ``--final RESULTS/6_final.v`` for the second table),
and ``--details`` prints the other figures given here. The first table is from
the synthesis netlist of 338d7a1.

.. generated by scripts/unit_table.py from 1_synth.v

.. list-table:: Units in the synthesis netlist
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``xhc_port`` x4
     - 2,037
     - 888
     - 365.1
   * - ``intake``
     - 8,826
     - 2,773
     - 1,406.7
   * - ``ring_slice`` x 48
     - 25,220
     - 2,592
     - 2,967.5
   * - ``scheduler``
     - 1,407
     - 77
     - 156.2
   * - ``lookup``
     - 10,760
     - 2,210
     - 1,407.7
   * - ``miss_tracker``
     - 9,240
     - 2,453
     - 1,380.3
   * - ``invalidate``
     - 623
     - 130
     - 82.4
   * - ``egress``
     - 9,580
     - 2,316
     - 1,267.9
   * - ``cfg_node``, ``csr``
     - 2,283
     - 362
     - 286.1
   * - clock gates, synchronizers
     - 678
     - 8
     - 178.1
   * - SRAM macros
     - 24
     - 0
     - 10,904.3
   * - total
     - 70,678
     - 13,809
     - 20,402.4

The totals equal those of the synthesis log (70,678 cells, 13,809 flops and
20,402.4 um2). Without the 24 macros the netlist holds 70,654 cells, 12 of
them the ECO hooks, against 46,800 in the unit estimates for the same rows.

The ring slices make the largest difference, with 525 cells a ring against 200
in the estimate (12,800 at 64 rings). A slice holds 54 flops (the key of 15
bits, head, next and tail of 8 bits each, the wait entry of 4 bits and 11
flags) and 278 gates of its own, 332 cells. The head and next registers take
their next state for both outcomes of the pick (``*_if_picked`` and
``*_if_kept``), with the decoded pick as the last gate. The other 9,267 gates
of the row also feed other slices or units. Of these, 3,543 are the link
table's read multiplexer, which selects the successor of the picked ring's
head and is counted with the slices because only they take its output.

The link table (256 x 9) and the PLRU state (256 x 7) are 4,096 flops, 30% of
all flops, in rows behind 512 clock gates. Their read multiplexers take 3,543
and 3,570 gates, so the two tables cost about 11,700 cells, 17% of the
netlist. The egress queues are built the same way, with 2,052 flops in rows of
114 bits and a read multiplexer of 1,877 gates for each queue, which puts the
egress at 9,580 cells against 3,000.

The estimate counted a multiplexer for every register that holds its value,
since ASAP7 has no flop with an enable. The netlist bears this out only in
part. Of the 13,809 flops, 10,448 (76%) are clocked through the 668 clock
gates and hold without logic. Of the 3,361 flops on the free-running clock,
2,663 feed their own output back to their input, so holding costs at least
2,663 gates, about 4% of the cells. Of these flops, 1,392 are in the ring
slices.

Synthesis maps for speed and inserts 6,102 buffers, 2,922 of them in the ring
slices' row. Hold, clock tree and repair buffers and the spares come after
synthesis. The second table is from the final layout of run full, whose RTL
has no hooks and whose synthesis netlist holds 72,631 cells without macros. Of
those, 6,355 buffers and 2,174 other cells are gone from the final layout, and
placement, the clock tree, routing and repair added the rest of the table.

.. generated by scripts/unit_table.py from 6_final.v

.. list-table:: Cells of the final layout
   :header-rows: 1
   :widths: 60 20 20

   * - Cells
     - Count
     - Area (um2)
   * - synthesized cells (resized, scan flops)
     - 64,102
     - 10,045.2
   * - hold buffers
     - 4,100
     - 298.9
   * - clock tree buffers from the clock pins
     - 658
     - 212.5
   * - clock tree buffers below clock gates
     - 4,077
     - 1,783.3
   * - clock balance buffers and dummy loads
     - 2,269
     - 237.3
   * - clock gate copies
     - 786
     - 217.7
   * - repair buffers, resized copies and port buffers
     - 8,547
     - 788.8
   * - spare cells
     - 2,409
     - 307.5
   * - scan output buffers
     - 8
     - 0.6
   * - SRAM macros
     - 24
     - 10,904.3
   * - total
     - 86,980
     - 24,796.1

Run full ends at 86,956 cells without the macros, where the estimate held
4,000 to 6,000 buffers and 1,200 spares. The clock tree takes the largest
share of the added cells, with 7,004 buffers, balance buffers and dummy loads.
Below the clock gates lie 4,077 of its buffers, which take 1,783 um2, 13% of
the cell area, and 1,536 of these are BUFx24 cells below the 512 row gates of
the link and PLRU tables, three a row for 9 or 7 flops.

The target of about 48,000 cells is an estimate and is not changed. Cell
counts are reported against it: 70,654 cells in the synthesis netlist of
338d7a1, and 86,956 in the final layout of run full. The final layout of
338d7a1 has not been counted yet.

Outline
~~~~~~~

The outline is derived from the final layout, because the hold, clock tree and
repair buffers and the spares are not in the synthesis netlist. The final
layout of run full holds 13,892 um2 of cells, 271 um2 of taps and 11,146 um2
of macros. At 52% these 25,309 um2 need an L core of 48,672 um2. Keeping the
core margins, the notch's fractions of the die and the die's aspect ratio, the
utilization check of ``scripts/layout_checks.tcl`` gives a die of 200.48 x
287.43 um with a notch of 80.19 x 100.60 um. The flow's die is one row
taller (287.70 um) so that a row of VSS bumps lies over the block, which moves
utilization by less than 0.1%. Utilization is measured on the final layout and must lie within
52 +- 1%. The notch's inner corner then lies 100.6 um below the north edge, so
the strip north of it stays above the 86 um that the north cache group needs.

The rebuilt clock tree has far fewer cells, so the width was derived again
with the height kept (``runs/outline_tree.rst``). The tree stage of a trial
held 11,800 um2 of cells, for which 52% needs a width of 184.72 um, and the
rehearsal at that width ended at 52.00%. At that width the notch covers the
VDD bump column at x = 112.5 um and the die ends before the VSS column at
x = 187.5 um, and the north cache macros read 4.04% of drop on VDD in the
floorplan trial, so the die is 187.60 um wide, the narrowest that keeps
both columns. It reads 2.75% on VDD in the same trial. Its L core of
45,551 um2 stands at 51.54% in the final layout of run repair (12,332 um2
of cells and taps, 11,146 um2 of macros).

Protocol models
---------------

The ordering and replay rules of the tracker, lookup and invalidation are the
block's main hazard, so they were model-checked in Murphi before that RTL was
written. ``make -C model`` builds both models with rumur (the Debian package of
that name), compiles the verifiers with ``cc -O2 -mcx16``, runs them on one
thread, and fails when either finds an error or runs for more than five
minutes. ``make -C model planted`` runs each model with one fault planted and
fails unless the fault is found.

The message model (``messages.m``) covers the translation request and
completion, the invalidation request and its acknowledgement strobe, the fills
and the core reset. A message that a state does not expect is an error. It
checks that one entry and one page never have two requests outstanding
(ownership), that no copy of a revoked translation remains in the cache or in a
tracker entry, pending fills included, at the acknowledgement (data), and that
from every reachable state a state with nothing outstanding can still be
reached (liveness).

The pipeline model (``pipeline.m``) runs the lookup pipeline with one rule for
each clock edge, from the pick to the egress queue, with the cache set, tracker
entry and its pending fill, free-entry queue, ring heads and blocked flags,
sweep and drain marker. It has only the stalls and bypasses given above: pick
with credit, squash, replay, merge, the free-entry queue with its reservation
and return, fill and sweep slots with the withheld pick, the release rule and
the drain marker. The mapping is changed before an invalidation is sent, so
every translation already read is marked revoked. The model checks that no
request carrying a revoked translation is left in the pipeline or egress at the
acknowledgement (data), that every request leaves its ring in order (order),
the invariants of blocked, queued and reserved rings and entries (ownership),
that a fill or sweep step waits at most five cycles (progress), and that from
every reachable state the engine can still drain (liveness).

.. list-table:: Results
   :header-rows: 1
   :widths: 14 50 14 12 10

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - messages
     - 2 entries, 2 pages, 2 tags, a walk queue of 1, one output register,
       one core reset a run
     - 46,047
     - 212,917
     - under 1 s
   * - pipeline
     - 2 rings holding 3 and 2 requests, 1 entry, 1 cache line, 2 pages,
       egress queue of 6, page scope
     - 4,440,498
     - 15,274,772
     - 207 s

Both models found no error. Two rings holding three and two requests are the
least that can pick in every cycle, which the withheld-pick check needs, and an
egress queue of six is the least that lets the model's four stages pick in
every cycle. A first pipeline model, with two rings of three requests and both
page and all scopes, ran for 14 minutes and was stopped, so the second ring was
cut to two requests and the sweep to page scope.

.. list-table:: What the models leave out
   :header-rows: 1
   :widths: 14 86

   * - Model
     - Left out
   * - messages
     - the pipeline and rings (a miss only allocates an entry), the drain and
       the slot of a fill (one step each), the clearing sweep's length,
       completions of kind 2 and 3, the guest-function scope
   * - pipeline
     - the stages before the pick and the ring table (R1), slot-context reads
       and writes (R3), more than one set, way or tracker entry (PLRU, merges
       across entries, fills of several entries), guest-function and all
       scopes and their 256-set sweeps, the AW direction, the spare stages,
       the IOMMU request port, the core reset, the B0 priority pick

Writing the models settled these rules, which the sections above state:

- A miss merges with a requested entry, or with a completed one that holds a
  success not cleared by an invalidation.
- The missed request is always its ring's oldest unissued request.
- A replay is recognized at E6 by its entry still listing the ring.
- Rings waiting on a cleared entry are unblocked at once.
- A release needs credit for two picks.
- Fills go before sweep steps, and an entry is freed only after its fill.
- The drain marker is placed one edge after the last write.
- A fill or sweep step may wait five cycles, not four.

The message model allows one core reset a run, so that a reset cannot hide a
deadlock from the liveness check.

.. list-table:: Planted faults (``make -C model planted``)
   :header-rows: 1
   :widths: 30 42 28

   * - Model and fault
     - Found
     - Trace
   * - messages, acknowledgement sent on the request port (R9)
     - liveness "everything can finish" violated
     - 19 steps
   * - messages, notch logic not reset by ``rst_n`` (R8)
     - invariant "walk belongs to a sent entry"
     - 4 steps
   * - messages, sweep before the pending fills
     - "revoked completion held at its acknowledgement"
     - 9 steps
   * - pipeline, drain marker placed at the last write (R7)
     - "revoked translation in the pipeline at the acknowledgement"
     - 13 steps
   * - pipeline, reservation kept after a replay that hits (S4)
     - invariant "reservation held by a ring whose replay is to come"
     - 28 steps
   * - pipeline, no withheld pick (S1)
     - "fill or sweep step held off"
     - 17 steps

Every counterexample became a testbench case:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Run
   * - The IOMMU holds its request port with its walk queue full, a second
       invalidation waits in its output register, and the engine presents a
       translation request while the first invalidation drains. The strobe
       must still come.
     - ``+test=invalidate``
   * - A core reset one cycle after the IOMMU accepted a translation request.
       No completion for that request may reach the engine.
     - ``+test=reset_core``
   * - A completion is accepted and an invalidation of its page follows
       before the fill is written. The fill must be written and then swept.
     - ``+test=invalidate``
   * - A replay reads the line of its page at E5 between the read and the
       write step of a page invalidation, with AR not ready. The request must
       be accepted on AR before the strobe.
     - ``+test=invalidate``
   * - Ring A's translation of a page fails, and ring B misses on the page
       after the failure and queues. B then allocates the entry, its
       completion fills the line, and A, released with a reservation after a
       second miss, hits on replay. The entry must go to the next queued ring
       or become free.
     - ``+test=miss``
   * - Two rings pick in every cycle while a fill waits for a slot. It must
       be written within six cycles, which a request to its page then shows
       by hitting.
     - ``+test=invalidate``
   * - A sweep step starts just behind three picks of one ring and two of
       another and is served on the sixth cycle, one later than the bound
       first written into the model.
     - ``+test=invalidate``
