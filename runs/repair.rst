Run repair: A0 and B0 laid out again from the mended RTL
=========================================================

Three faults of the RTL broke rules of the interface document, and each was
mended at its cause (commit b9331a3, with the testbench changes that
followed it):

- A request held in a controller port read its slot-context word when it
  reached the head and arbitrated, not when it was accepted, so a ring write
  of that slot in between gave it the new owner's guest function and
  requester ID. The port now reads the word on the accepting edge and holds
  it with the request, and a ring access takes the macro in a cycle in which
  the port accepts nothing (``xhcN_req_ready`` low for one cycle).
- A slot-context access could start during the clearing sweep, load the held
  response with the request's own data, and later acknowledge whatever
  request was high. It now waits for the end of the sweep, as a register
  access does, and is dropped when its request falls.
- The core reset's asynchronous assertion reached the ready outputs, which
  were ANDed with it, and every synchronous reset, untimed. The assertion
  now passes two more ``clk`` flops after the synchronizer, the readies come
  straight from their registers, and the notch logic is asked to take the
  reset through a synchronizer of the same form.

Tests that fail on the RTL before the mend (``tb/held_context.svh``,
``tb/sweep_access.svh``, ``tb/reset_edge.svh``):

::

   held_context on 619db21: BENCH FAIL 31 errors
     read 224 of controller 1 slot 9, accepted at cycle 771, 139.7 cycles before the
     slot write reached the node, issued with ... requester ID 2b09, the slot-context
     word written after its acceptance; the word in force at its acceptance gives
     ... requester ID 1a09
   sweep_access on 619db21: BENCH FAIL 31 errors
     case A round 0: SCRATCH reads 00000000 after the sweep, expected 5c3c0000:
     the write was answered and not performed
     case B: read of slot word 2.55 across a core reset 21.00 ns after the edge that
     takes the last flit answered dddd0006, the request's own data field
   reset_edge on 619db21: BENCH FAIL 20 errors
     iommu_cpl_ready went 0 at 1189.345 ns, 1.220 ns after the last clk edge;
     xhc0_req_ready went 0 ... no transfer at E, the first edge after rst_n asserted

All three pass on the mended RTL, for A0 and for B0. The reference model
now judges the slot word in force at acceptance (it allowed any word held
between acceptance and issue, which hid the first fault), and its reset
edges, the AXI slave's and the IOMMU model's follow the new timing.

Layout
------

``make signoff NUM_CORES=8`` in a clone of the branch, build folder under
``/var/cache``, outline 187.60 x 287.70 um. The flow ran in three pieces,
each resuming the stages whose inputs had not changed:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages built
     - Result
   * - 93469a4
     - synthesis 308 s (72,696 cells, 20,643 um2), floorplan 373 s,
       placement 853 s
     - the tree stage stopped after 11 min: ``scan_reorder: no propagated
       clock arrives at tracker_unit.entry[3].physical_q[29]$_DFF_P_/CLK``
   * - b516d91
     - tree stage 938 s, global routing 1,346 s, detailed routing 3,948 s
       (34.8 GiB)
     - routed with 0 violations; the threshold swaps left hold at -7.16 ps
   * - cd068ca
     - threshold swaps 191 s, final stage 419 s, then B0, the views, the
       own checks, both sign-offs with ``--record``, the trial, XOR and
       spare map
     - see below

The tree builder counted 1,469 sinks on the macro tree of ``clk`` (the
clock gates and their copies) and connected 1,468 (``CTS-0179 No paths
found`` for the two registers behind the lost gate copy). The copy had been
placed at its group's centre, 0.3 um from another sink. It is a fault of
the builder, which the flow now meets after the tree: ``flow/clock_orphans.tcl``
connects a sink left off to the nearest leaf of its clock, and logged one.

Tree stage: 793 gate copies of 116 split gates, gates sized 458 x2, 452 x3,
435 x4 and 124 x5 (worst gated slew 44.6 ps), 34 wide leaves cloned, 1,308
balance buffers (sinks 337.9 to 370.4 ps at the stage's estimate), repair to
-2.68 ps setup and +9.01 ps hold with 2,601 hold buffers. Global routing:
repair over 729 endpoints, 383 more hold buffers, hold +10.0 ps. Detailed
routing: 30,987 violations after the first round, then 5,200, 4,192, 101,
7, 3, 3 and 0.

Threshold swaps
---------------

::

   vt_swap: before: setup -29.90 ps, hold -7.16 ps
   vt_swap: round 2, 5 paths under the margin, 53 cells swapped, setup 3.53 ps
   vt_swap: hold round 0, 5 paths under the margin, 6 cells one threshold slower, 0 taken back, hold -7.16 ps

The hold miss ran from ``ports[1].port.head[39]``, clocked through a port
clock gate on the macro tree at 179.3 ps, through one OAI21x1 at RVT to
``intake_unit.s1_address[39]``, clocked at 244.2 ps: 67 ps of data path
against 65 ps of skew and 10 ps of uncertainty. Its one gate was already at
the slowest threshold, and the hold pass left flops alone. With the
launching flop allowed in the hold pass (cd068ca):

::

   vt_swap: hold round 0, 5 paths under the margin, 11 cells one threshold slower, 0 taken back, hold 2.96 ps, setup 3.53 ps
   vt_swap: after: 370 threshold swaps, 11 of them in the hold pass, setup 3.53 ps, hold 2.96 ps

The ECO stage was not used.

Own checks
----------

At the flow's extraction (``make own_checks``), the same for B0 with A0's
chain order:

::

   utilization       PASS     51.54%                                  52.0+-1.0%
   slvt_share        PASS     15.30%                                  28.0%
   spares            PASS     2.69%                                   2.0%
   spare_reach       PASS     25.9um                                  30.0um
   clock_insertion   FAIL     338.3ps                                 300.0ps
   clock_skew        FAIL     85.9ps                                  40.0ps
   clock_group_skew  FAIL     21.4ps                                  20.0ps
   scan_shift        PASS     8 of 8 chains                           8 chains
   xcheck_reset      PASS     800 samples, controller 0 ready in 540  no unknown control output

   clock_skew: 14345 sinks (28 macro clock pins), latest 338.3 ps at tracker_unit.entry[8].page_q[29]$_DFF_P_/CLK, earliest 252.5 ps at spare_x9_flop_3/CLK
   clock_group_skew: 173 registers, late arrivals 289.2 ps at scheduler_unit.s3_controller_q[0]$_DFF_P_/CLK to 310.6 ps at slices[34].slice.picked_q$_SDFF_PN0_/CLK, common point clknet_0_clk_regs
   hold_buffers: 2984 hold buffers

The three clock targets of the plan miss, and are listed in
``signoff/pending``. The rehearsal on the 184.72 um outline read 281.5,
54.4 and 21.2 ps with the same tree scripts. The latest sink here is a
tracker register behind a clock gate copy; why the insertion and skew grew
this much at 187.60 um was not traced, and the tree was not changed in
this run.

A0 sign-off
-----------

``signoff run signoff/dma_translator.toml --record`` inside ``make
signoff``, at cd068ca:

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  rebuilt      0 of 4 items passed
           fail views/a0/dma_translator.lef: differs from build/handoff/a0/dma_translator.lef
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dma_translator (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF
     - +3.53 ps (``slices[21].slice.picked_q`` to ``slices[19].slice.head_q[2]``), +2.96 ps (``ports[1].port.head[39]`` to ``intake_unit.s1_address[39]``)
   * - static drop
     - VDD 2.85% at ``intake_unit.banks[0].low.macro``, VSS 2.13%
   * - power at TT, workload
     - 140.0 mW, macros 119.4 mW, clock network 12.6 mW
   * - worst slew, clock slew at TT, port skew at SS
     - 0.284 ns, 41.3 ps, 27.1 ps
   * - coverage, mutants
     - lines 99.7%, branches 99.2%; 27 of 30 and 20 of 20
   * - equivalence
     - 14,097 registers' next states and 323 outputs proved equal to the synthesized netlist

B0
--

``make b0`` on the final A0 database, with the patch ``eco/b0.patch``
brought to the mended RTL and the core reset found from the synchronizer's
last flop (``reset_sync_out``):

::

   b0: core reset active high on _049105_ (OA21x2_ASAP7_75t_L)
   b0: spares used: 7 gates (1 for the priority select, 0 repeating the strobe, 0 repeating the clear, 4 repeating the event), 1 flop
   b0: round 1, 3 rule markers near the changed nets: {{Corner Spacing} M3 {_014278_ net16860}} ...
   b0: round 2, 1 rule markers near the changed nets: ...
   b0: 0 rule markers left near the changed nets

The trial B0 on the final A0 database (``make b0_trial``) at the slow and
fast corners, with the flow's extraction:

::

   pick loop, through the hook muxes                  28.5       28.2     (setup, ps, A0 and B0)
   priority select                                       -      248.6
   sticky flop                                           -      165.3
   pick loop, through the hook muxes                  62.2       62.3     (hold)
   priority select                                       -       82.4
   sticky flop                                           -       30.2

Its netlist passed the priority, sticky and random tests against the B0
RTL (``make b0_trial_simulation``). The GDS XOR against A0 passed, with
differences on M1 to M7 and V1 to V6 only, and the spare map lists 2,713
spare cells in 51 clusters, 8 of them used.

Sign-offs with the views committed
----------------------------------

``views/a0`` and ``views/b0`` took this run's views (``build/handoff``),
and the sign-offs were run again in the same clone, A0's without
``--record`` (6 threads) and B0's with it (6 threads), side by side:

::

   SIGNOFF PASS dma_translator: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dma_translator_b0: 30 passed; not applicable: antenna, levels, faults, record

B0: setup 0.003527 ns at SS, hold 0.002961 ns at FF, drop 2.85% on VDD and 2.129% on VSS,
14098 of 14098 registers' next states proved equal to the synthesised netlist.

Not run or not met
------------------

- No ``make signoff`` ran from an empty build folder: the run resumed its
  own pieces by content hash, and the sign-offs were run again by hand in
  the same clone after the views were copied.
- The plan's clock insertion, skew and group skew targets miss (own
  checks above), and their cause at this outline was not traced.
- The hold margin of the threshold swaps is 2 ps, and the sign-off's hold
  at FF is +2.96 ps on the path that the pass mended.
