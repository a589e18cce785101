dma_translator interface
========================

The engine has four controller request ports, the AXI4 read and write address
channels, the IOMMU request, completion and invalidation acknowledgement ports,
the configuration ring, and scan. Every port but the configuration ring and
scan is synchronous to ``clk``. The ring is synchronous to ``cfg_clk``, which is
asynchronous to ``clk``. All handshakes are valid/ready: a transfer takes place
on a rising edge of the clock with valid and ready both high, and a sender
keeps valid and its data unchanged until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration ring clock, 10 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration ring reset, active low
   * - ``xhcN_req_valid``
     - in
     - 1
     - clk
     - controller N (0 to 3) request valid
   * - ``xhcN_req_ready``
     - out
     - 1
     - clk
     - request accepted when high with valid, driven from a register. Each
       slot-context access of that controller holds it low for one cycle.
   * - ``xhcN_req_data``
     - in
     - 112
     - clk
     - request word, see `Controller request`_
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - clk
     - AXI4 read address handshake
   * - ``axi_arid``
     - out
     - 8
     - clk
     - controller number (bits 7:6) and transaction ID (bits 5:0)
   * - ``axi_araddr``
     - out
     - 64
     - clk
     - translated or untranslated address
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arlock``,
       ``axi_arcache``, ``axi_arprot``, ``axi_arqos``
     - out
     - 8, 3, 2, 1, 4, 3, 4
     - clk
     - copied from the request
   * - ``axi_aruser``
     - out
     - 17
     - clk
     - requester ID (bits 16:1) and translated flag (bit 0)
   * - ``axi_aw*``
     - out, in
     - as AR
     - clk
     - AXI4 write address channel, the same fields as AR
   * - ``iommu_req_valid``, ``iommu_req_ready``
     - out, in
     - 1, 1
     - clk
     - translation request handshake
   * - ``iommu_req_data``
     - out
     - 64
     - clk
     - translation request, see `IOMMU request`_
   * - ``iommu_invalidate_done``
     - out
     - 1
     - clk
     - one-cycle acknowledgement of an invalidation, always accepted
   * - ``iommu_invalidate_tag``
     - out
     - 5
     - clk
     - tag of the acknowledged invalidation, valid with the strobe
   * - ``iommu_cpl_valid``, ``iommu_cpl_ready``
     - in, out
     - 1, 1
     - clk
     - completion port handshake
   * - ``iommu_cpl_data``
     - in
     - 96
     - clk
     - translation completion or invalidation request, see `IOMMU completion port`_
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 16
     - cfg_clk
     - ring input flit
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 16
     - cfg_clk
     - ring output flit, driven from registers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk, cfg_clk
     - chains 0 to 6 on ``clk``, chain 7 on ``cfg_clk``

Controller request
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - guest address
   * - 71:64
     - slot
   * - 76:72
     - endpoint
   * - 77
     - direction (1 write, issued on AW; 0 read, issued on AR)
   * - 85:78
     - AxLEN
   * - 88:86
     - AxSIZE
   * - 90:89
     - AxBURST
   * - 91
     - AxLOCK
   * - 95:92
     - AxCACHE
   * - 98:96
     - AxPROT
   * - 102:99
     - AxQOS
   * - 108:103
     - transaction ID
   * - 111:109
     - reserved, ignored

A transfer ring is named by controller, slot and endpoint. The engine keeps
request order within a ring and no order between rings. A controller must not
have one transaction ID outstanding on two rings at once, since AXI returns
data in order per ID.

Intake entry
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - guest address
   * - 64
     - direction
   * - 72:65
     - AxLEN
   * - 75:73
     - AxSIZE
   * - 77:76
     - AxBURST
   * - 78
     - AxLOCK
   * - 82:79
     - AxCACHE
   * - 85:83
     - AxPROT
   * - 89:86
     - AxQOS
   * - 95:90
     - transaction ID
   * - 100:96
     - guest function
   * - 116:101
     - requester ID
   * - 117
     - slot valid
   * - 118
     - translation enable
   * - 119
     - read enable
   * - 120
     - write enable
   * - 127:121
     - unused, written as zero

Bits 63:0 are held in the low macro of a bank and bits 127:64 in the high one.

Slot context
------------

One 32-bit word per slot and controller, held in the slot-context macro of
that controller.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - guest function
   * - 20:5
     - requester ID
   * - 21
     - valid
   * - 22
     - translation enable
   * - 23
     - read enable
   * - 24
     - write enable
   * - 31:25
     - reserved, written and read as stored

Translation
-----------

A request is translated only if all of these hold: guest address bits 63:48
are zero, the slot is valid, translation is enabled for the slot, the slot's
enable for the request's direction is set, and the page lookup (cache or
IOMMU) gives a successful translation whose permission for the direction is
set. A translated request carries address ``{PPN, guest address[11:0]}`` and
translated flag 1. Any other request is issued unchanged with translated flag
0. Both carry the slot's requester ID as read from the slot context when the
request was accepted. No request is dropped.

The cache is keyed by guest function and guest page number (guest address
bits 47:12). The set is guest page number bits 7:0.

Cache tag word (34 bits): bit 33 valid, bits 32:28 guest function, bits 27:0
guest page number bits 35:8. Cache data word (64 bits): bits 51:0 physical page
number, bit 52 read permitted, bit 53 write permitted, bits 63:54 zero.

IOMMU request
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - tracker entry
   * - 8:4
     - guest function
   * - 44:9
     - guest page number
   * - 45
     - direction of the request that missed
   * - 61:46
     - requester ID
   * - 63:62
     - zero

IOMMU completion port
---------------------

Bits 1:0 give the kind: 0 translation completion, 1 invalidation request.
Kinds 2 and 3 are accepted and dropped, and set the protocol error bit.

.. list-table:: Translation completion
   :header-rows: 1

   * - Bits
     - Field
   * - 5:2
     - tracker entry
   * - 7:6
     - status: 0 success, 1 unsupported request, 2 completer abort, 3 taken as completer abort
   * - 59:8
     - physical page number
   * - 60
     - read permitted
   * - 61
     - write permitted
   * - 95:62
     - ignored

.. list-table:: Invalidation request
   :header-rows: 1

   * - Bits
     - Field
   * - 6:2
     - tag, returned on ``iommu_invalidate_tag``
   * - 8:7
     - scope: 0 page, 1 guest function, 2 all, 3 taken as all
   * - 13:9
     - guest function (page and guest function scopes)
   * - 49:14
     - guest page number (page scope)
   * - 95:50
     - ignored

A completion for a tracker entry that has no request outstanding is accepted
and dropped, and sets the protocol error bit.

Configuration ring
------------------

The ring carries packets of four 16-bit flits on consecutive ``cfg_clk``
cycles with ``cfg_in_valid`` high, and at least one idle cycle between
packets. The ring master keeps one transaction outstanding: it sends a request
and waits for its response before the next.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Field
   * - 0
     - 15:12
     - command: 1 write request, 2 read request, 9 write response, 10 read response, 11 error response
   * - 0
     - 11:8
     - tag, returned in the response
   * - 0
     - 7:0
     - node ID
   * - 1
     - 15:0
     - register address
   * - 2
     - 15:0
     - data bits 31:16
   * - 3
     - 15:0
     - data bits 15:0

The node's ID is the parameter ``CFG_NODE`` (default 8'h24). A packet for
another node, or a response, is passed on unchanged one ``cfg_clk`` cycle
later. A request for this node is taken off the ring and answered by one
response packet with the same node ID and tag, address unchanged, and for a
read the register's value (zero in a write response). An address with no
register gives an error response with zero data; a write to it changes
nothing. A packet with a command other than 1, 2, 9, 10 or 11 is passed on
unchanged, whatever its node ID. A request for this node that arrives while
the node is still answering the previous one is dropped, as is a packet that
arrives while the node is sending a response. Both break the one-outstanding
rule.

Registers
---------

Register addresses are word addresses on the ring. Registers are in the
``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - IDENT
     - RO
     - 0x4454_A000. A write changes nothing and gets a write response.
   * - 0x0001
     - SCRATCH
     - RW
     - 32 bits, reset 0
   * - 0x0002
     - STATUS
     - RO, W1C
     - see `STATUS`_, which differs between revisions A0 and B0
   * - 0x0010
     - HIT_COUNT
     - RO, write clears
     - lookups that hit in the cache, a replay included when its own lookup hits (a replay served from its tracker entry counts as neither hit nor miss)
   * - 0x0011
     - MISS_COUNT
     - RO, write clears
     - lookups that missed (merged misses included)
   * - 0x0012
     - XLATE_REQ_COUNT
     - RO, write clears
     - translation requests accepted on the IOMMU request port
   * - 0x0013
     - XLATE_FAIL_COUNT
     - RO, write clears
     - completions with a status other than success for an entry with a
       request outstanding (a completion that is dropped is not counted)
   * - 0x0014
     - INVAL_COUNT
     - RO, write clears
     - invalidations acknowledged
   * - 0x0015
     - ISSUE_COUNT
     - RO, write clears
     - requests accepted on AR or AW
   * - 0x1000 to 0x13FF
     - SLOT_CONTEXT
     - RW
     - controller in address bits 9:8, slot in bits 7:0, see `Slot context`_

Counters are 32 bits, wrap, and reset to 0. A request that cannot be
translated because of its slot word or its address bits 63:48 counts in
neither HIT_COUNT nor MISS_COUNT.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Bits
     - A0
     - B0
   * - 6:0
     - last ring released by a completion
     - as A0
   * - 7
     - its head request's direction
     - as A0
   * - 8
     - release seen, set with each release, write 1 to clear
     - as A0
   * - 9
     - clearing sweep in progress
     - as A0
   * - 10
     - invalidation in progress
     - as A0
   * - 11
     - protocol error, sticky, write 1 to clear
     - as A0
   * - 12
     - zero
     - unsupported request seen: set by every translation completion with
       status 1 (unsupported request) for an entry with a request
       outstanding, write 1 to clear, reset to 0 by ``rst_n``
   * - 31:13
     - zero
     - zero

The ring number in bits 6:0 is the engine's own slice number, which a ring
keeps while it holds requests. IDENT reads the same in both revisions.

Pick order
----------

The engine picks one ready ring per cycle. A ring is ready when it holds a
request not yet picked, is not waiting for a translation, and the egress queue
of its head request's direction has room. In revision A0 the pick is
round-robin over the ready rings by ring number, from the ring after the last
pick. A ring released by a completion is picked when its turn comes.

Revision B0 gives a ring released by a completion the next pick once, ahead of
the round-robin order. The round-robin position is not moved by that pick, so
the rings picked before and after it follow the A0 order as if it had not been
made. The rules below hold in both revisions and give the B0 timing.

- A completion's waiting rings are released one a cycle, lowest ring number
  first among those whose head request's direction has room for two picks,
  and each release sets STATUS bit 8.
- A ring without that room is passed over and stays blocked until the room
  is there. It is then released, and in B0 picked next.
- While a fill or an invalidation's sweep step waits for a cache slot, one
  pick in four is withheld. A release that would be followed by a withheld
  cycle waits one cycle.
- With the port ready, a completion accepted on a ``clk`` edge that releases
  one ring has that ring's head request accepted on AR or AW on the eighth
  edge after it, or on the ninth when the release waited for a withheld cycle
  (B0). Rings released by one completion in consecutive cycles have their
  head requests picked one after the other, with no request of another ring
  between them (B0).
- A ring released from the free-entry queue, for a tracker entry freed by
  another ring, is not released by a completion and gets no priority pick.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one ring, page,
tracker entry, slot, register or port, or says that their order is free.
Order on AR or AW means the order of acceptance on that port.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - two requests of one ring
     - They are issued in the order in which the controller port accepted
       them. If both are reads, or both writes, they are accepted on AR, or
       on AW, in that order. The order between a read on AR and a write on
       AW is free.
   * - requests of different rings, of one controller or several
     - Order free. A later request may be issued before an earlier one,
       for example while the earlier one's ring waits for a translation.
   * - a read and a write of one address
     - Order free, also within one ring.
   * - one transaction ID of a controller on two rings
     - Not allowed (see `Controller request`_).
   * - requests of one ring behind a request that missed
     - They wait. None is issued before the request that missed.
   * - misses on one page (guest function and guest page number) while its
       translation request is outstanding
     - No further request is sent. The requests that missed wait for its
       completion and use it.
   * - a miss on a page whose completion has already arrived
     - If the completion was a success and is still held, the request waits
       for it and uses it. Otherwise a further translation request for the
       page may be sent. At most one request for a page is outstanding at a
       time.
   * - a completion and a tracker entry with no request outstanding, or two
       completions for one entry
     - The completion without a request is accepted and dropped, and sets
       the protocol error bit.
   * - a ring write of a slot-context word and requests of that controller
     - The port reads a request's word on the edge that accepts it, and the
       write takes effect on an edge on which the port accepts no request.
       Requests accepted before it use the old word and requests after it
       the new one, however long they wait in the port. Every request
       accepted on the port after the write's response has left the node
       uses the new word. Requests of other controllers are unaffected.
   * - a ring read of a slot-context word and requests of that controller
     - No effect on the requests.
   * - an invalidation and a hit or replay in flight
     - A request accepted on AR or AW on the clock edge that ends the cycle
       of ``iommu_invalidate_done``, or later, reflects the invalidation. One
       accepted earlier may carry the old translation or the new one.
   * - an invalidation and a completion accepted before it
     - The completion is written to the cache and then swept, so no request
       accepted after the strobe uses it.
   * - an invalidation and a translation request outstanding
     - The completion arrives after the invalidation on the completion port
       and must reflect it. The engine uses it as given.
   * - an invalidation and rings waiting on a completed translation of a
       page it covers
     - The translation is discarded, and the waiting requests look the page
       up again.
   * - two invalidations
     - One at a time. ``iommu_cpl_ready`` is low from the acceptance of one
       until its strobe, and high again in the cycle after the strobe.
   * - a translation completion and an invalidation on the completion port
     - Taken in the order of the port.
   * - a register write to a counter and an event it counts, in one cycle
     - The counter is cleared and the event is counted, so it reads one.
   * - a write of 1 to STATUS bit 8, 11 or (B0) 12 and an event that sets it,
       in one cycle
     - The event wins. The bit stays set.
   * - two register accesses
     - One at a time. A request for this node while it answers, and any
       packet that arrives while it sends a response, are dropped.
   * - a register or slot-context access and the clearing sweep
     - The access waits for the end of the sweep.
   * - packets of other nodes
     - Passed on unchanged, one ``cfg_clk`` cycle later, in order.

Invalidation acknowledgement
----------------------------

``iommu_invalidate_done`` is asserted for one cycle, with the invalidation's
tag, once no address translated with the mapping before the invalidation is
left in the engine. Every request that read the cache or a held translation
before the sweep's last write has then been accepted on AR or AW. The strobe
does not mean that those transfers are complete. Their data may still be in
the fabric, so the IOMMU interface logic must itself wait for the transfers
outstanding in the fabric before it reports the invalidation complete. The
strobe is always accepted and never waits for the request port.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Seen at the ports
   * - ``rst_n``
     - Every ready and valid output changes only on ``clk`` edges. A
       transfer whose valid and ready were both high on one of the first
       three ``clk`` edges after the assertion still takes place, and the
       receiver's reset then discards it. From the fourth edge until the
       end of the 256-cycle clearing sweep, whose end the readies show by
       rising on the 261st ``clk`` edge after the release, every
       ``xhcN_req_ready`` and ``iommu_cpl_ready`` is low,
       ``axi_arvalid``, ``axi_awvalid`` and ``iommu_req_valid`` are low,
       and ``iommu_invalidate_done`` is not asserted. Every request that the
       engine had accepted and not issued is discarded. Nothing outstanding
       survives on either side of the IOMMU interface, because the IOMMU
       interface logic takes ``rst_n`` as well, through a synchronizer like
       the engine's, so that its reset acts on the same edge and it sends no
       completion or acknowledgement for a request or invalidation from
       before the reset.
       Registers read their reset values after the sweep, and the slot
       contexts read as zero (not valid). A ring access in flight is
       answered once. It takes effect before the reset, after the sweep or
       both, so a write may be cleared by the reset, and its response may
       come during the sweep.
   * - ``cfg_rst_n``
     - While it is asserted, ``cfg_out_valid`` is low and ring input is
       ignored. Ring input is also ignored on the first two ``cfg_clk``
       edges after the release, so a packet that starts on one of them is
       lost, whatever its node ID. A packet being received, passed on or
       sent is cut off, and a register access in flight is lost without a
       response. The core and the registers keep running and keep their
       values.

The minimum assertion is two cycles of the reset's own clock, with both clocks
running. The two resets are independent.
