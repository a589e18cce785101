Clock tree against the plan
===========================

The clock tree stage was built again on the placed database of run
``freeze`` (196 x 280 um, flow of 462993d), without timing repair, and timed with the project's
script (``scripts/layout_checks.tcl``). Figures are at SS with placement
parasitics and the kit's average clock wire (51 ohm/um). The M5 column
repeats the measurement with clock wires estimated on M5 (19 ohm/um).
Slew is the worst register or macro clock pin at TT. Routing, extraction
and timing repair were not run on these trees.

Where the clock arrives
-----------------------

The pass's own tree (``4_cts.odb``, after repair) reads 562.3 ps of insertion
and 204.6 ps of skew. Its causes:

- The clk pin sits at x = 65 um on the south edge. Two wire buffers reach the
  first branch at 64 ps, 77 um north, and the tree's root stands near the
  sinks' centre (92, 112) at about 105 ps.
- The 668 clock gates get a tree of their own, four to a group within 84 um.
  Their clock pins arrive between 296 and 423 ps, 8 to 12 buffers deep. Each
  gate drives a subtree two or three levels deep, even for six flops.
- 53 delay buffers balance the register tree against the gates' subtrees.
  Ungated registers sit 13 or 14 buffers deep, gated ones 12 to 15.
- Macro clock pins load 25 fF each, as much as 55 flop clock pins. Hung on
  a shared leaf, they made the macros the latest sinks (up to 562 ps) and
  slowed 24 of their pins beyond 60 ps of slew.
- The leaf search in ``macro_clocks.tcl`` takes the builder's dummy loads
  (inverters) for registers, so one context table was hung on a leaf of
  the gates' tree and arrived at 358 ps.
- 188 slew misses are on the tracker entries' gated result clocks, whose
  leaves take 14 registers over 75 to 93 um.
- The library's rise capacitance ranges put a sink's early arrival 10 to 23
  ps below its late one, and the script counts that gap in the skew.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
   * - ungated registers
     - 3,549
     - 431
     - 477
     - 539
   * - gated registers
     - 10,448
     - 420
     - 454
     - 503
   * - macro clock pins
     - 28
     - 368
     - 533
     - 562

Changes
-------

The gates become LVT ICGx2, the gates' tree takes groups of ten within 30 um,
and the tree uses BUFx12 and BUFx16f with a BUFx24 root. Each macro gets a
BUFx16f of its own beside its clock pins, fed from the net whose driver is
nearest. Leaf buffers whose registers spread over more than 30 um are cloned
for each 30 um group (188 clones). Tree nets whose sinks all arrive more than
20 ps early then get BUFx8 delay buffers in front of their driver, as high in
the tree as the latest sink below allows (424 buffers in five rounds).

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - M5 insertion / skew (ps)
     - Slew (ps)
     - Pins over 60 ps
     - Clock buffers
   * - pass as built
     - 562.3
     - 204.6
     - 520.7 / 186.3
     - 146.9
     - 279
     - 3,319
   * - with the changes
     - 487.6
     - 96.5
     - 408.9 / 58.1
     - 54.8
     - 0
     - 3,824

Timed with the flow's constraints before repair, setup WNS at SS went from
-234.6 to -171.7 ps (still on clock gate enables) and hold WNS at SS from
-86.2 to -56.8 ps.

Neither tree meets the plan's 400 ps and 40 ps. On the kit's clock wire
model, the pin-to-root trunk alone costs about 105 ps, and a trunk of three
placed BUFx24 made the tree 63 ps slower. The delay buffers are placed
against the M5 estimate, which reads 58 ps of skew. The rest of the skew on
the kit's model comes from wire-heavy branches, from delay steps of 30 to
35 ps, and from each sink's early-to-late gap, which is 20 to 32 ps with
BUFx12 and larger buffers.

Not run: these trees through global or detailed routing, extraction and
timing repair, and a trunk held to M6 and M7, for which this OpenROAD has no
per-net layer range.
