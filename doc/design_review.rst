Design review
=============

The plan was reviewed against the requirements before design work began.
Each fault below comes with a failing case, was accepted, and changed the
plan as given. Items R1 to R15 came
from the first review and S1 to S6 from a second one. H1 to H4 came from a
review of the B0 hooks, the outline set at RTL freeze and the corrected size,
made after the first full pass. H4 was found wrong in part and changed
nothing. C1 to C5 came from a review of the clock tree and the run budget
after release 1.1. No requirement was eased.

The status says what exists and what has been run. A model run is one of the
Murphi runs described in the specification (``make -C model`` and ``make -C
model planted``). Testbench runs are named by their ``+test`` argument. A test passed is a
case in that run, which passed on commit fdc67e6 (all twelve runs, through
``signoff run --only lock,design,bench``). Flow runs are named by their
record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 17 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - Controller 0 sends two requests for a new ring on consecutive cycles.
       The second is matched at E1 before the first's slice exists at E2, so
       the ring gets two slices and the second can be issued ahead of a
       first that missed. The same gap lets a slice be released under a
       matched request and two ports take one free entry.
     - E1 sees the E2 result: an equal key takes the slice being allocated,
       no slice is released while a matched request is in E1 or E2, and the
       free counts include the E2 allocation.
     - ``+test=blocked``
     - test passed
   * - R2
     - high
     - A controller reads X on a busy ring and Y, with the same transaction
       ID, on an idle ring. Y is issued first, and the fabric, which keeps
       order per ID, returns Y's data to X.
     - Order is kept within a ring only. A controller must not have one ID
       outstanding on two rings, as the interface document states.
     - assertion in the testbench's controller models, every run
     - assertion held in every run
   * - R3
     - high
     - A ring write of a slot context collides with the E1 read of that
       macro, so a request is tagged with a stale or foreign word. A fill in
       a cycle without a pick collides with an earlier pick's lookup, and a
       guest sweep needs a read and a write for each set.
     - Each request's slot-context word is read on the edge that accepts it
       and held with it in the port, and a ring access takes the macro in a
       cycle in which the port accepts no request. Fill and sweep steps use
       free E5 slots, two for each swept set.
     - ``+test=ring``, ``+test=held_context``, ``+test=invalidate``
     - tests passed
   * - R4
     - medium
     - After a global invalidation 40 rings miss, 16 get entries and 24
       wait. Every freed entry wakes all 24, and 23 miss again, each time.
     - Rings wait for an entry in an ordered queue. A freed entry is
       reserved for the head ring and releases it alone.
     - ``+test=miss``, pipeline model
     - model run passed, test passed
   * - R5
     - low
     - The intake entry as first listed needs 139 bits of a 128-bit word.
     - Controller, slot and endpoint stay in the ring key, which leaves 121
       bits. The interface document gives the format.
     - interface document, RTL lint
     - specified, lint clean (Verilator)
   * - R6
     - medium
     - At the 9-cycle latency limit one direction needs nine credits, so
       queues of 8 issue 8 requests in 9 cycles.
     - Queues of 10 entries for each direction. The specification derives
       9 at the limit.
     - ``+test=backpressure``
     - test passed
   * - R7
     - high
     - A page invalidation writes set S at edge W while request X, which
       read S at W-1, registers its compare at W. The plan waited only for
       requests translated before the sweep ended, so X was issued with the
       old page after the acknowledgement.
     - The sweep's last write is the boundary. The drain marker enters
       egress behind every request that read before that write.
     - ``+test=invalidate``, pipeline model
     - model run passed and planted fault found, test passed
   * - R8
     - high
     - A core reset arrives with translation requests outstanding. New
       misses reuse the same entries, and a late completion from before the
       reset fills a new page with an old physical page. Invalidations from
       before the reset are never acknowledged.
     - The IOMMU interface logic takes ``rst_n`` with the engine, through a
       synchronizer like the engine's, so both resets act on the same edge
       and nothing outstanding survives on either side.
     - ``+test=reset_core``, ``+test=reset_edge``, message model
     - model run passed and planted fault found, test passed
   * - R9
     - high
     - The IOMMU holds its request port with request T presented. The
       acknowledgement of an invalidation waits behind T, a second
       invalidation finds the completion port held, and the IOMMU can free
       its queue only through that port. Nothing moves.
     - The acknowledgement is a strobe with its tag that is always accepted.
       One invalidation runs at a time, and the completion port is held off
       only while it runs.
     - ``+test=invalidate``, message model
     - model run passed and planted fault found, test passed
   * - R10
     - high
     - B0's priority pick as a load of the round-robin pointer lets rings 6
       and 7, released every 20 cycles, keep resetting the pointer, so rings
       above about 27 are never picked. Saving and restoring the pointer
       needs 9 flops.
     - The pick reaches the slices as an encoded number. B0 muxes that
       number, holds the pointer's load enable during the priority pick and
       checks the released ring's credit. Since 338d7a1 the mux and the gate
       on the load enable are A0 hook cells on a tied-low select (H2), so B0
       drives only the select.
     - ``+test=blocked`` on the B0 revision, gate and flop count in the
       ECO run record
     - run: ``+test=priority`` (which holds 16 rings released one every 20 cycles against a wait limit for the streaming rings) and ``+test=blocked`` pass on the B0 RTL (``make function_b0``); on run hooks' final database the trial B0 takes 3 spare gates and 1 spare flop, and ``make b0`` built B0 from the same cells (``runs/hooks.rst``)
   * - R11
     - medium
     - A B0 mux built from spare AOI22 and inverter cells with 30 to 60 um
       of wire costs 80 to 185 ps at SS, against 60 ps kept in the pick
       loop, and a metal-only change can neither resize nor buffer.
     - A spare cluster beside the pick register, 150 ps of slack kept in the
       pick loop, and a trial B0 netlist timed on the A0 database before A0
       is released. Since 338d7a1 the mux is an AO22 hook cell in A0, timed
       and closed with the loop, so B0 changes the loop only by the select's
       driver, which starts at flops (H3).
     - ``runs/`` B0 trial timing record, A0 timing of the pick loop with
       the hooks
     - failed: the trial B0 netlist leaves the pick loop at -49.4 ps on the placed A0 and at -97.3 ps on the globally routed A0 of run base, from 10.2 ps in A0 (``runs/b0_trial.rst``), and at -89.3 ps from 7.4 ps on the globally routed A0 of run freeze (``runs/freeze.rst``). The pick loop with a pointer mask (d57ffbc) keeps 24.6 ps on the globally routed A0 of run mask, and its trial B0 netlist leaves the loop at -39.1 ps and the released-ring select at -142.9 ps; synthesis merged the mask's load enable into terms that the slices' decode shares, so holding the mask takes 13 gates and B0 needs 34 of the 30 spare gates (``runs/mask.rst``). In the final layout of run outline the trial, timed with the final SPEF, leaves the loop at -32.6 ps from 19.1 ps and the released-ring select at -65.7 ps, with 34 of the 30 spare gates (``runs/outline.rst``). In the final layout of run chain the A0 loop itself misses by 34.4 ps, and the trial leaves the loop at -80.6 ps and the released-ring select at -216.1 ps, again with 34 of the 30 spare gates (``runs/chain.rst``). Failed before the hooks: the mask's load enable had to survive synthesis as one net, and the loop needed about 130 ps more, of which the clock skew between the slices took about 75 ps. Passed with the hooks of 338d7a1: on run hooks' final database, timed with the sign-off's parasitics, the trial B0 keeps the pick loop through the hook muxes at +38.0 ps at SS (A0 +38.1 ps), the priority select at +195.5 ps, the sticky flop at +419.2 ps and their hold at FF at +40.5 ps or more, from 3 spare gates and 1 flop (scripts of fea70f9; from 34e6164 the event is repeated through four more spare inverters), and its netlist passes the B0 bench's priority, sticky and random tests (``make b0_trial``, ``make b0_trial_simulation``). Failed in run release by 0.1 ps on an A0 path: the trial stops at the slow corner at -0.1 ps on ``registers.xlate_req_count[31]``, reached from the ``iommu_req_ready`` input through no changed net, which the same session also reads at -0.1 ps in A0 while the sign-off reads +7.11 ps (the trial reads the functional SDC with the flow's Liberty, and the cause of the 7.2 ps between the two readings was not traced); the hook paths keep +32.9 ps in the pick loop, +222.8 ps at the priority select and +250.1 ps at the sticky flop, with 7 spare gates and 1 flop, the fast corner was not run after the stop, and the trial netlist passes the priority, sticky and random tests (``runs/release.rst``). Passed in run clock_vt: the trial reads the constraints after the parasitics since 08c74e3, so A0's own worst paths read +17.1 ps at SS and +5.6 ps at FF as at the sign-off, and the trial B0 keeps the pick loop through the hook muxes at +39.6 ps, the priority select at +226.9 ps and the sticky flop at +259.0 ps, with the hook paths' hold at +25.0 ps or more at FF, from 7 spare gates and 1 flop; its netlist passes the priority, sticky and random tests, and B0 itself passed the sign-off (``runs/clock_vt.rst``)
   * - R12
     - medium
     - Spare flops on a gated clock leaf miss events while the gate is
       closed.
     - Spare flops sit on ungated leaves.
     - CI floorplan and scan check, ``runs/`` clock tree record
     - passed on the clock tree (``runs/cts_base.rst``): all 322 spare flops on ungated leaves, by ``scripts/layout_checks.tcl``
   * - R13
     - high
     - The strip north of the notch's inner corner (125 x 73 um at the
       first outline) cannot hold four way pairs in one row, which need
       102.6 um of macros.
     - The cache groups were rearranged, and S6 replaced the first fix.
     - ``runs/`` floorplan record, CI floorplan check
     - passed: floorplan runs ``runs/place_r48.rst`` and ``runs/place_c6fe.rst``, CI floorplan check
   * - R14
     - low
     - Hold buffers for about 1,400 macro inputs, the clock tree, and the
       re-costed ring slices and spares put the count at 50,000 to 52,600
       cells at 64 rings.
     - The unit table counts buffering, and the first synthesis sets RINGS,
       expected below 64.
     - ``runs/`` first synthesis record
     - run: ``runs/synth_first.rst``, RINGS = 48 and still 40% over 48,000 cells; 89,451 cells after the clock tree with 13,235 hold buffers (``runs/cts_base.rst``); with the scan chains reordered along the tree, 79,039 cells after the tree and 88,652 in the final layout with 9,285 taps (``runs/freeze.rst``)
   * - R15
     - low
     - With the clock pin on the south edge the farthest sinks are 277 um
       away, and the insertion delay is 365 to 385 ps, over the 300 ps
       target.
     - Clock pin a third of the way along the south edge, trunk on M6 and
       M7, insertion target 400 ps. The pick loop's flops are to form one
       balanced group with a skew limit of about 20 ps (H3), which no run
       has built yet.
     - ``runs/`` clock tree record, own skew check of the pick loop's
       group
     - failed: 561 ps of insertion and 160 ps of skew after the tree (``runs/cts_base.rst``), and 510.1 ps and 205.7 ps in the final layout of run freeze (``runs/freeze.rst``); the tree of the later commits reads 487.6 ps and 96.5 ps on that run's placed database (``runs/cts_tree.rst``); in run freeze the clock nets are routed on M4 to M7, and holding the trunk to M6 and M7 needs a layer range for single nets, which this OpenROAD does not have; 444.5 ps and 80.4 ps in the final layout of run outline (``runs/signoff_outline.rst``); 393.3 ps and 59.5 ps in the final layout of run chain, insertion now under 400 ps and skew still over 40 ps (``runs/chain.rst``); 389.6 ps and 58.5 ps in the final layout of run full, where the worst setup path, in the pick loop, launches 68.5 ps after it captures (``runs/full.rst``); 382.2 ps and 67.0 ps in run hooks; 432.8 ps and 73.1 ps in the final layout of run release, whose tree builder put its latest branch 44 ps later than in run hooks (``runs/release.rst``, ``runs/signoff_release.rst``); 379.9 ps and 64.6 ps in the final layout of run clock_vt, after the tree's 7,728 buffers and clock gates were swapped to SLVT behind the ECO stage (``flow/clock_vt.tcl``), so insertion meets 400 ps and skew still misses 40 ps (``runs/clock_vt.rst``, ``runs/signoff_clock_vt.rst``); the balanced group of the pick loop is not built and its skew is not measured; with the tree rebuilt for its load (port nets alone, clock gates driving their registers, SLVT from the tree stage), the rehearsal read 281.5 ps and 54.4 ps at the flow's extraction, so insertion meets the 300 ps of the changed plan and skew still misses 40 ps (``runs/tree.rst``, ``runs/rehearsal.rst``; open)
   * - S1
     - high
     - Two rings hit in every cycle, so no fill or sweep step ever finds a
       free slot. An invalidation then holds the completion port forever,
       every ring that missed hangs, and revoked translations stay in use.
     - While a fill or sweep step waits, the pick is withheld in every
       fourth cycle. A step waits at most five cycles.
     - ``+test=invalidate`` (steady hits), pipeline model
     - model run passed and planted fault found; the steady-hit case (two
       rings hitting in every cycle with AR taking a read in every cycle, a
       fill, a page invalidation and a miss behind it, then a guest sweep)
       passed and failed with the withholding removed
   * - S2
     - high
     - The slot-context SRAM powers up with any contents. An unprogrammed
       slot can read as valid and enabled for some guest, hit that guest's
       cached page, and be issued translated, so the system IOMMU does not
       check it.
     - The clearing sweep after a core reset also clears the four
       slot-context tables, and register accesses wait until it ends.
     - ``+test=failed``, run with memories filled at random at start
     - test passed: unprogrammed slots after power-up and a slot word left
       from before a core reset are issued untranslated; it failed with the
       slot tables left out of the sweep
   * - S3
     - high
     - The fabric accepts a write to guest A's page and takes its data
       later. An invalidation of the page is acknowledged meanwhile, the page
       goes to guest B, and A's data are written into B's memory.
     - The strobe means only that old addresses have left the engine. The
       IOMMU interface logic waits for the transfers outstanding in the
       fabric before it reports the invalidation complete.
     - interface document (invalidation acknowledgement), ``+test=ring``
     - specified; the engine side passed, and ``+test=ring`` failed with the
       acknowledgement no longer waiting for the egress queues; the wait in
       the fabric lies outside the block
   * - S4
     - high
     - All entries are busy and rings A and B queue for page P. A takes the
       next freed entry for P. The entry after it is reserved for B, whose
       replay then hits or merges, and nothing returns that entry, so it is
       lost, and each repeat loses another.
     - A reservation that the replay does not need is treated as freed at
       once and offered to the next queued ring.
     - ``+test=miss``, pipeline model
     - model run passed and planted fault found, test passed
   * - S5
     - medium
     - One completion releases rings 5 and 9, but the status register holds
       only one of them. Or ring 5's priority pick waits for AW credit and
       the next completion overwrites the register. B0's spares cannot hold
       several rings.
     - Waiting rings are released one at a time through STATUS, each only
       with credit for the pick of its cycle and the next.
     - ``+test=miss``, ``+test=backpressure``, pipeline model
     - model run passed; ``+test=backpressure`` checks the release order of
       rings freed by one completion (lowest first, with a ring numbered
       between them picked last) and the two-pick credit through STATUS,
       passed, and failed on each of three planted faults
   * - S6
     - high
     - The west arm beside the notch is 126 um wide, and four pairs turned
       by 90 degrees need 168 um a row. ASAP7 SRAM abstracts must not be
       turned by 90 degrees at all, though DRC and LVS on the abstracts
       would pass.
     - Macros only in R0, R180, MX and MY. The trial outline is 180 x 257
       um, so the 90 um strip stacks two 42 um macros, and a level of two
       ways is 71.4 um wide.
     - ``runs/`` floorplan record, CI floorplan check
     - passed: macros in R0 and MY only (``runs/place_c6fe.rst``); the CI
       floorplan check fails on a macro turned by 90 degrees and on two
       overlapping macros (``tests/check_floorplan_fails.sh``); the macro
       script reads the widths from the LEFs and stops if a group does not
       fit
   * - H1
     - high
     - Ring 5's release strobe falls in a cycle withheld for a fill, which
       every successful completion brings. The B0 select is low in that
       cycle and the strobe is gone in the next, so the round-robin picks
       rings 10 and 20 first and ring 5 does not win the next pick.
     - The tracker raises the release strobe, one ring at a time, only for
       a cycle that is not withheld (``release_allowed`` from the
       scheduler) and only with egress credit for two picks in the ring's
       direction. The B0 select is the strobe alone, with no withheld term.
     - ``+test=priority`` on the B0 revision: a release at every offset
       against the withheld cycles, and two rings released by one
       completion, each picked next; assertion in the A0 testbench that the
       strobe never falls in a withheld cycle
     - run: ``+test=priority`` passes on the B0 RTL (``make function_b0``),
       and ``tests/release_rule.sh`` passes on both revisions and fires on
       a copy of the RTL without the rule (``tests/release_rule_fails.sh``)
   * - H2
     - high
     - A keep attribute on the select wire does not stop synthesis from
       propagating the tied-low select and removing the hook mux and gate.
       A kept tie cell is then replaced by the floorplan's tie repair, and an
       event net without a load is removed as dead logic. A0's equivalence
       passes in each case, so the loss would show only when B0 is built,
       after A0's masks.
     - Hook cells are kit cells in wrapper modules that synthesis keeps as
       hierarchies, and the event net has a kept buffer as its load.
       ``flow/hooks.tcl`` marks the tie cells, the select inverter, the
       event load, the clearing gate and their nets dont_touch before the
       floorplan, and spare gates are dont_touch. A trial B0 netlist must
       match the B0 RTL in simulation before A0 is released, and a CI check
       holds each hook in the placed A0 by name.
     - CI floorplan check of the hooks by name, seen to fail with one hook
       removed; trial B0 simulation against the B0 RTL
     - run: in run hooks the floorplan step marked the 5 kept cells and
       their nets, the floorplan check held all 12 hooks by name on the
       placed database and failed with a pick mux removed and with the
       bit-12 tie released, the trial B0 netlists of the placed and the
       globally routed database passed the B0 bench's priority, sticky and
       random tests, and ``make b0`` built B0 by name from 3 spare gates and
       1 flop (``runs/hooks.rst``)
   * - H3
     - high
     - The pick loop closed at +4.9 ps, with the launch clock 59 to 68 ps
       later than the capture clock. The hook mux adds 24 to 36 ps as an SLVT AO22 at SS,
       or 39 to 58 ps as RVT, so at the planned skew of 40 ps the loop ends
       at -0.1 to -34 ps.
     - The slices' ready and pick flops and the scheduler's registers form
       one balanced clock group with a skew limit of about 20 ps, the hook
       muxes are SLVT, and the loop is timed with the hooks at placement
       before the RTL is final. If it still misses, the hook becomes a third
       input of the final mux of the two trees.
     - placed and final timing of the pick loop with the hooks; own skew
       check of the group
     - run: the balanced group is not built, and the loop closes without
       it. In run hooks, with the hook muxes, the loop closed at placement
       with ideal clocks, the repair after the tree took 5,243 s to reach
       +0.04 ps, the routed database read -47.98 ps and 411 threshold swaps
       took it to +2.37 ps at the sign-off. The worst path through the hook
       muxes then kept +38.1 ps at SS in A0 and +38.0 ps in the trial B0, so
       the hook's cost is carried by the repair and the swaps. In run
       release A0 passed the sign-off at +7.11 ps, and the trial B0 read the
       pick loop through the hook muxes at +32.9 ps at SS (A0 +33.2 ps in the
       same session). Clock skew, 67.0 ps in run hooks, 73.1 ps in run
       release and 64.6 ps in run clock_vt, stays open. In run clock_vt,
       with the clock tree in SLVT, A0 passed the sign-off at +17.07 ps
       (``runs/hooks.rst``, ``runs/clock_paths.rst``, ``runs/release.rst``,
       ``runs/clock_vt.rst``). The own layout check now measures the group
       by late arrival below its common point: 30.0 ps on run clock_vt's
       old tree at placement parasitics, and 21.2 ps in the rehearsal on the
       rebuilt tree at the flow's extraction, whose group shares only the
       root (``runs/rehearsal.rst``; open)
   * - H4
     - low
     - 52% of a 48,700 um2 core leaves 14,180 um2 beside the macros, and
       4,000 to 6,000 buffers not present at RTL freeze would take the final
       layout to 52.5 to 52.9%.
     - None, the case is wrong in part. The outline was derived from the
       final layout's cell area, in which the hold, clock tree and repair
       buffers and the spares are already counted (13,892 um2 of cells and
       271 um2 of taps in run full), and utilization is measured on the
       final layout within 52 +- 1%.
     - own utilization check on the final layout
       (``scripts/layout_checks.tcl``)
     - run: 52.17% in the final layout of run hooks on the 200.48 x
       287.43 um die (``runs/hooks.rst``)
   * - C1
     - high
     - About 1,850 um2 of BUFx24 cells in the old tree are 3.8 points of the
       L core. A tree sized by load takes utilization from 52.31% to 48 or
       49%, and shrinking the die in proportion would take its north edge
       off the VSS bump row that the 287.70 um height was set for.
     - The outline is derived again from a trial build with the new tree,
       with the height kept and only the width narrowed, and channels,
       spare reach, the floorplan check and static drop are read on the
       trial.
     - own utilization check, floorplan check and the floorplan drop trial
       (``scripts/ir_trial.tcl``); sign-off ``ir`` on the release build
     - run: the tree stage of the trial on run release's placement read
       11,800 um2 of cells, so 52% needs a width of 184.72 um; at that
       width the rehearsal's tree stage read 51.94%, the floorplan check
       passed and spare reach was 26.9 um, but the VDD bump column at
       x = 112.5 um fell inside the notch and the VSS column at 187.5 um
       off the die, and the floorplan drop trial read 4.04% on VDD at the
       north cache macros. The outline is 187.60 x 287.70 um, the narrowest
       that keeps both columns: the trial read 2.75% on VDD and 1.86% on
       VSS, the floorplan check passed (channels 10.08 um) and the L core
       stands at about 51.1% after the tree stage (``runs/outline_tree.rst``).
       The rehearsal's sign-off at 184.72 um read 4.14% on VDD at the same
       macro, as the trial foresaw (``runs/rehearsal.rst``). The 187.60 um
       outline is not yet built to the final stage or signed off (open)
   * - C2
     - high
     - B0's rule check was killed for memory beside A0's sign-off, and other
       runs were killed beside a 35 GB detailed route, so the steps after
       the final stage cannot simply run side by side on 48 GiB.
     - ``make signoff`` runs its steps as make dependencies: B0's synthesis
       beside A0's stages up to global routing, then three pairs by peak
       memory, each after the one before, with every step's threads pinned
       and its wall time and peak memory recorded.
     - ``tests/signoff_schedule.sh`` (stubs); the stage table of a full
       run (``scripts/stage_table.py``)
     - run: the stub test passes and fails on planted faults. The
       rehearsal's ``make signoff`` from an empty build folder ran to its
       end in 3 h 36 min at 8 threads, A0's flow in 2 h 05 min, with B0's
       synthesis beside A0's and the three pairs in turn; detailed routing
       peaked at 33.6 GiB, B0's sign-off at 14.7 GiB and A0's at 12.9 GiB,
       largest process each (``runs/rehearsal.rst``). Not yet run at the
       release outline (open)
   * - C3
     - high
     - A flat 15 ps hold margin over the drift between global routing and
       the routed extraction doubled the hold buffers and stalled detailed
       routing, and the drift is mostly error in the clock arrivals.
     - Measure the drift per endpoint on the new tree and cure it at its
       cause before adding margin; record the hold-buffer count.
     - hold and clock-arrival tables at global routing and after routing
       (``flow/hold_endpoints.tcl``), compared by ``scripts/hold_drift.py``
     - run: in the rehearsal the global route's estimate put every clock
       arrival late by a median of 20 ps at FF and 41 ps at SS, but
       launch and capture moved together, so hold slack moved by a median
       of -0.6 ps and the worst routed endpoint lost 11.5 ps; with the
       flow's 10 ps margin the routed database met hold at +2.59 ps with
       2,682 hold buffers (4,319 in run release) and the threshold swaps'
       hold pass had nothing to do. Changing the estimate's layer
       resistance and capacitance showed the clock error in the upper
       layers (M4 to M7 resistance halved: median early error -2.9 ps),
       but correcting it left the spread of the hold drift between
       endpoints nearly as it was, so the flow keeps its 10 ps margin and
       adds none (``runs/rehearsal.rst``). The calibration is not in the
       flow, and no release has been built with this finding (open)
   * - C4
     - high
     - Routing only the touched nets after an ECO that resizes and inserts
       cells leaves held wires off their pins, so a hold miss after routing
       costs a full re-route.
     - After routing, setup and hold are mended by threshold swaps of the
       same footprint only, a slower twin for hold, the launching flop
       included. The full re-route (``flow/eco.tcl``) is outside the build.
     - ``make vt_swap_hold_test``: a hold miss planted in a copy of the
       final database is mended, and the test fails with the pass off
     - test passed on run clock_vt's final database (hold -1.10 ps planted,
       +2.27 ps after 14 swaps, setup unchanged at +19.12 ps); on run
       release's routed database the pass took hold from -10.11 to
       -4.67 ps, the rest on paths without a slower twin. The crash of run
       release came from path objects read after a timing query that
       rebuilt them; the pass takes each round's cells by name first. In
       the rehearsal the stage took setup from -61.85 to +2.06 ps with 468
       swaps and no wire moved, and the ECO stage was not used
       (``runs/rehearsal.rst``). In run repair the pass took hold from
       -7.16 to +2.96 ps with 11 swaps, a launching flop among them, on a
       path whose one gate was already RVT (``runs/repair.rst``)
   * - C5
     - medium
     - The sign-off compares the committed views with the rebuilt ones, and
       a new tree moves every clock arc, so the first build on it fails
       that check.
     - A first full build on the new tree commits both revisions' views and
       rehearses time and memory; the release build follows at that commit.
     - rehearsal run record; the release run's ``rebuilt`` check
     - run: the rehearsal's A0 sign-off failed ``rebuilt`` against release
       1.1's views, as expected; its outline was then ruled out by the
       drop, so its views were not committed, and no build at the 187.60 um
       outline exists (open)
