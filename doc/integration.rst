dma_translator integration
==========================

The dma_translator is delivered as one hard block for the server I/O die, in
two revisions. A0 is the first tape-out. B0 is a metal-only respin of A0 that
adds two changes from spare cells, so both revisions have the same outline,
pins, supply straps, base layers and clock tree. The block is flat and runs on
two clocks. It has 914 signal pins and two supply nets, and its outline is an
L around a notch at the northeast corner, which is kept free for the IOMMU's
interface logic.

Ports, formats, registers and the outcome of colliding requests are given in
the interface document. The reasons behind the clocking, resets, floorplan
and power grid are given in the specification. This document gives what chip
integration needs to place, connect, time and test the block.

Figures are marked with the run they come from, and with the views in
``views/`` they describe release 1.1. The flow after it builds the clock
tree again for its load, in SLVT at the tree stage, and narrows the outline
to 187.60 x 287.70 um; every clock arc of the views will move with it, and
this document takes its figures when a release is built on that flow
(``runs/rehearsal.rst`` has the first figures of the new tree). Run ``release`` is the
first complete run on the current outline with the ECO hooks of B0; its A0
flow stages were built from commit f72a9a3. Run ``clock_vt`` continues it:
the same database to the ECO stage, then the clock tree's buffers and clock
gates swapped to SLVT with no wire or cell moved, and B0 built again on the
result, in one ``make signoff`` at 5eaa7b9. The hand-off views in
``views/`` are run ``clock_vt``'s. Placement, pins, grid, spares and wires
are the same in both runs, so the figures of run ``release`` for them
stand. Both revisions passed the sign-off (SIGNOFF PASS) in run
``clock_vt``, A0 with setup met by 17.07 ps at SS and hold by 5.62 ps at
FF. The SRAM macros have only a typical
view, which every corner uses, so each timing, power and drop figure of the
layout is an estimate.

Outline
-------

The die is the bounding box of the L, with the notch taken out of its
northeast corner. The notch takes 40% of the width and 35% of the height,
with its corner moved west and south onto the core's site and row grid. The
core is inset by 1.08 um on every side of the bounding box. The outline is
set in ``flow/config.mk`` (``DIE_WIDTH``, ``DIE_HEIGHT`` and the two notch
fractions).

.. list-table::
   :header-rows: 1

   * - Item
     - Current outline
   * - bounding box
     - 200.48 x 287.70 um
   * - notch, west and south edges
     - x = 120.258 um, y = 186.84 um
   * - notch size
     - 80.222 x 100.86 um

Inside the block the notch carries a placement blockage and an obstruction
on every layer from M1 to M9, and no standard-cell row enters it. The M1 and
M2 rail along the notch's south edge lies half inside the notch, by 9 nm,
and the M3 jumpers and vias on it by 14 nm (run ``release``). The LEF view
keeps those layers obstructed up to these shapes.

Pins
----

Every signal pin is a 0.2 um stub on a routing track at the die edge or at
an inner edge of the notch, where it stands just outside the notch.
``flow/pins.tcl`` places them by name, spread evenly between the limits below,
alternating over the two layers given.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 34 8

   * - Edge
     - Ports
     - Layers
     - Placement
     - Pins
   * - west
     - controller ports 0 to 3
     - M4, M6
     - one quarter of the height for each controller, controller 0 to the
       north, 2 um from each end of its quarter
     - 456
   * - east, below the notch
     - AXI AR and AW
     - M4, M6
     - AR in the upper half between the south edge and the notch, AW in the
       lower half
     - 232
   * - notch, south edge
     - IOMMU request, completion and their handshakes
     - M5, M7
     - from 1 um east of the notch's corner to 1 um from the east edge
     - 164
   * - notch, west edge
     - ``iommu_invalidate_done``, ``iommu_invalidate_tag``
     - M4, M6
     - between 0.5 and 4.5 um above the notch's south edge, because the north
       cache group lies along the rest of that edge
     - 6
   * - south
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - M5
     - within 1 um of a third of the width, near the centre of the clock
       sinks
     - 4
   * - south
     - scan ports
     - M5, M7
     - from 20 to 4 um west of that point
     - 18
   * - south
     - configuration ring
     - M5, M7
     - from 4 to 34 um east of that point
     - 34

In run ``release`` the centres of the clock pins lay between x = 66.06 and
67.60 um (``clk`` at 66.59 um), the scan ports between 47.3 and 62.4 um and
the ring ports between 71.2 and 100.4 um.
The exact pin shapes of a revision are in its LEF view.

IOMMU interface logic in the notch
----------------------------------

The notch is left for the IOMMU's interface logic, so that the IOMMU request,
completion and invalidation handshakes stay short. Their budget of 440 ps
outside the block (see `Port timing`_) counts on the notch logic's registers
sitting next to the pins on the notch's inner edges. The LEF view leaves the
notch open on every layer, and the block draws nothing inside it beyond the
rail edge given under `Outline`_. The block's M9 supply straps end below the
notch, so the notch logic needs a supply grid of its own from the chip.

The notch logic must meet these rules of the interface document:

- It takes ``rst_n`` together with the block, through a synchronizer like
  the block's own (two flops that take the assertion asynchronously and
  release it after two ``clk`` edges, then two plain flops), so that its
  ready and valid outputs change only on ``clk`` edges and its reset acts on
  the third edge after the assertion, as the block's does. The transfers of
  the first three edges then take place on both sides and both resets
  discard them, and no translation request, completion or invalidation is
  outstanding on either side after a core reset (section Resets at the
  ports).
- It accepts ``iommu_invalidate_done`` in every cycle, with no ready signal
  (section Invalidation acknowledgement).
- It reports an invalidation complete only after the transfers outstanding
  in the fabric have finished, because the strobe means only that no address
  translated with the old mapping is left in the block.
- It sends every translation completion that follows an invalidation request
  with the invalidation already applied, since the completion port is
  ordered.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - every register and macro except the ring node
   * - ``cfg_clk``
     - 10 ns
     - 10 ns
     - the configuration ring node, asynchronous to ``clk``

Each clock has its own tree inside the block, built from its pin. The chip
must clock the registers that exchange data with the block at the block's
mean register arrival, because every port budget counts from it. The figures
below are from run ``clock_vt``. The mean arrival is the sign-off's, midway
between the early and late derates and with the port driver at the clock
pin. The insertion range is that of the block's Liberty views, which leave
out the driver and the derates.

.. list-table:: Clock arrival (run ``clock_vt``, estimates)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean register arrival
     - Insertion, rising edge, least to most
   * - ``clk``
     - SS
     - 373.1 ps
     - 315.3 to 379.9 ps
   * - ``clk``
     - TT
     - 292.4 ps
     - 252.0 to 307.9 ps
   * - ``clk``
     - FF
     - 250.7 ps
     - 219.6 to 271.1 ps
   * - ``cfg_clk``
     - SS
     - 86.6 ps
     - 46.1 to 63.8 ps
   * - ``cfg_clk``
     - TT
     - 65.4 ps
     - 36.9 to 53.7 ps
   * - ``cfg_clk``
     - FF
     - 54.6 ps
     - 32.4 to 49.2 ps

The sign-off measured a port skew of 21.1 ps in run ``clock_vt``. In that
run the tree's buffers and clock gates are SLVT (the threshold swap of
release 1.1's flow),
and the ``clk`` tree meets the specification's insertion target at SS, with
379.9 ps against 400 ps, but misses its skew target, with 64.6 ps against
40 ps, as measured by the project's own check. The skew miss is open.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own clock domain. They may be asserted and
released in any order and may overlap. With ``test_mode`` high both
synchronizers are bypassed, and the reset pins then reach the registers
directly.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum assertion
     - Clears
   * - ``rst_n``
     - 2 ``clk`` cycles, with ``clk`` and ``cfg_clk`` running
     - the core, its registers and queues. The IOMMU interface logic in the
       notch must take it too. After the release a clearing sweep of 256
       ``clk`` cycles runs, during which no port takes a request.
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles, with both clocks running
     - the ring node only. A register access in flight is lost without a
       response, and the core keeps running.

What each port shows during and after each reset is given in the interface
document (section Resets at the ports).

Port timing
-----------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF. The outside delays below hold in the functional mode ``func`` and are
counted from the mean register arrival of the port's clock. Setup uncertainty
is 3% of the period and hold uncertainty 10 ps. Controller ready and every
AXI, IOMMU and ring output come straight from registers, and every input goes
to a register near its pin. The constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``, and the budgets are those of the specification
(section Timing), held by the sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, in and out
   * - ``xhcN_req_*``
     - ``clk``
     - 625 ps
   * - ``axi_ar*``, ``axi_aw*``
     - ``clk``
     - 560 ps
   * - ``iommu_*``
     - ``clk``
     - 440 ps
   * - ``cfg_in_*``, ``cfg_out_*``
     - ``cfg_clk``
     - 4 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 625 ps in ``func``, 4 ns in ``shift``
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 4 ns

In ``shift`` the functional ports keep their functional budgets against the
10 ns ``clk``. ``rst_n`` and ``cfg_rst_n`` carry a maximum delay of one period
of their clock in ``func`` (1.25 ns and 10 ns) and 10 ns in ``shift``, and no
hold check. ``scan_en`` and ``test_mode`` are static and are held by case
analysis in each mode. Every path between the two clocks lies inside the
block and carries a maximum delay of one ``clk`` period (1.25 ns in ``func``,
10 ns in ``shift``), so the chip has no crossing of its own to constrain at
the block.

The Liberty views give these arcs at the block's pins, relative to the edge at
the ``clk`` or ``cfg_clk`` pin. Clock to output is read at the tables' load
of 11.52 fF, the nearest to the 10 fF budget.

.. list-table:: Liberty arcs (views of run ``clock_vt``, estimates)
   :header-rows: 1

   * - Ports
     - Setup, most, SS
     - Hold, most, SS
     - Hold, most, FF
     - Clock to output, most at SS, least at FF
   * - controller inputs
     - -47.8 ps
     - 251.8 ps
     - 191.8 ps
     -
   * - controller ready
     -
     -
     -
     - 764.3 ps, 426.5 ps
   * - ``axi_arready``, ``axi_awready``
     - 181.5 ps
     - 214.5 ps
     - 180.4 ps
     -
   * - AXI outputs
     -
     -
     -
     - 616.4 ps, 307.5 ps
   * - IOMMU inputs
     - 316.2 ps
     - 235.7 ps
     - 183.4 ps
     -
   * - IOMMU outputs
     -
     -
     -
     - 836.0 ps, 330.4 ps
   * - ring inputs
     - 349.6 ps
     - 3.7 ps
     - 11.9 ps
     -
   * - ring outputs
     -
     -
     -
     - 344.5 ps, 124.3 ps

The input hold figures are large because the data is captured one insertion
delay after the edge at the clock pin. Each is smaller than the least
insertion delay of its corner, so a chip tree that reaches the block's clock
pin one insertion delay ahead of the partner registers, as the port budgets
assume, has every hold time end before the partners' own clock edge.

Supply
------

The block has one supply, VDD (0.63 V at SS, 0.70 V at TT, 0.77 V at FF),
and ground VSS. Both are pins on the block's M9 straps, which run north to
south, 1.2 um wide, in VDD and VSS pairs at a 4.4 um pitch (45 straps of each
net in run ``release``). An M8 mesh at the same pitch joins them inside the
block. No other layer carries a supply pin, and M8 and M9 are obstructed over
the whole L in the LEF view, so the chip connects to the block only through
V9 and the Pad layer (the bumps).

The grid is fed at the chip's bump points. Each rail has a bump every 50 um
in both directions, with the VSS bumps offset by half a pitch, and each bump
is a 16 um pad that feeds every M9 strap of its net whose centre line lies
under it. ``scripts/power_sources.tcl`` writes these points from the floorplan
database into the ``[power]`` table of ``signoff/dma_translator.toml``, which
the drop analysis uses. A chip bump map that differs from that table must be
analysed again.

The block holds the whole static drop limit of 3% of the supply on each rail
(21 mV at 0.70 V, the typical corner of the analysis). The requirement takes
3 mW for each 256x64 macro and 2 mW for every other macro, and the sign-off
adds these figures to the macro models' own power, so it charges the macros
119.4 mW in place of 56 mW. In run ``clock_vt`` the block drew 146.7 mW
in all, macros included (142.4 mW in run ``release``, before the clock
tree went to SLVT), on the testbench's workload in ``func`` at TT
(estimate). The die's height is set so that the north row of
VSS bumps (y = 287.5 um with the block's origin on the bump grid) lies over
the block. A chip that places the block off that grid must analyse the drop
again. In run ``clock_vt`` the sign-off measured 2.30% on VDD and 2.42% on
VSS (estimates). At the chip the drop above the bumps adds to the block's, so
the 3% must be shared out between the package and bumps and the block. On
the figures of run ``clock_vt`` the block leaves 0.70% on VDD and 0.58% on
VSS of it (estimates).

Views
-----

``make handoff`` writes the views of A0 from the final database of the base
variant, and ``make handoff FLOW_VARIANT=b0`` those of B0 from the final
database of variant b0. It runs after the final stage (``make final``, or
``make b0``) and builds nothing before it. Each view is made in an OpenROAD
session of its own by ``flow/handoff.tcl``, driven by ``scripts/handoff.sh``.
``HANDOFF_RESULTS`` names another results folder, ``HANDOFF_SIGNOFF`` another
sign-off folder and ``HANDOFF_DIR`` another output folder.

.. list-table:: Views in ``build/handoff/a0/`` and ``build/handoff/b0/``
   :header-rows: 1
   :widths: 28 72

   * - File
     - Made by
   * - ``dma_translator.gds``
     - a copy of the flow's final GDS (``6_final.gds``)
   * - ``dma_translator.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, which obstructs the
       bounding box on every layer. ``flow/handoff_lef.tcl`` then replaces
       each such box with the two boxes of the L, which on a layer whose
       supply shapes enter the notch (the rail edge on M1 to M3) reach over
       those shapes, and stops if a layer holds anything else.
   * - ``dma_translator.v``
     - ``write_verilog`` of the final database, without fill, taps and other
       cells without a function, as in the flow's own final netlist
   * - ``dma_translator_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` with one corner loaded in each session, from
       ``constraints/func.sdc`` without its ``set_driving_cell`` line and
       with the corner's SPEF and propagated clocks. The supply ports, which
       the model lists as inputs, are rewritten as ``pg_pin`` groups with a
       ``voltage_map``, every signal pin names them as its related supplies,
       and a last session reads the three views with the LEF view and stops
       on any message or on a pin that the two views do not share
   * - ``dma_translator_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``extract_parasitics`` with the platform's rules
       (``rcx_patterns.rules``) and via resistances (``setRC.tcl``), or
       the sign-off's extraction when ``HANDOFF_SIGNOFF`` names a sign-off
       folder whose ``report.json`` lists the same database
   * - ``dma_translator_func.sdc``, ``_shift.sdc``
     - ``write_sdc`` after the mode's constraints were read on the final
       database with its SPEF at SS, TT and FF
   * - ``views.tsv``
     - the database's checksum, and for each view its source and the
       seconds it took

The timing views have these limits:

- The Liberty views model the ``func`` mode only, with ``scan_en`` and
  ``test_mode`` at 0. They contain no port driver, because
  ``write_timing_model`` would count the clock port's driver into every arc,
  and no derate, since ``write_timing_model`` sets the derates aside and the
  chip applies its own. With several corners in one session every view
  would get the slow corner's clock to output, which is why each corner has
  its own session.
- The platform's extraction rules have one process corner, so the three SPEF
  files of a revision are one extraction.
- The SDC files time the block alone, on its netlist and SPEF, as the
  sign-off does. Their port delays count from the clock arrival at one
  register clock pin inside the block (``-reference_pin``), so that each
  budget follows the block's tree at every corner. The register is the one
  nearest the mean register arrival at all three corners, and it can differ
  between the modes and between the revisions. A chip timing run on the
  Liberty or LEF view has no such pin and must not read these files. There
  the budgets of `Port timing`_ apply at the block's pins against the chip's
  clocks, with the mean register arrival of `Clocks and resets`_ as the
  offset from the clock pin to the registers.
- The LEF view holds no antenna data for the pins, so a chip antenna check
  does not see the gate area behind the block's inputs.

The views of A0 in run ``release`` were made with ``make handoff
NUM_CORES=4`` from its final database, with their own extraction. The last
session found the 914 signal pins of each Liberty view in the LEF view, with
no message. The views of B0 were made in the same way from the final database
of variant b0, and its last session also found the 914 signal pins with no
message. Views made with and without a sign-off folder were compared only
on run ``full_vt``, on the earlier outline of 196 x 281 um. There the two
sets were equal apart from the date in the SPEF header, and the netlist
equalled the flow's ``6_final.v``. Timed in OpenROAD from the netlist, the SS
SPEF and the ``func`` SDC alone, with the kit's SS libraries, that block met
setup by +4.89 ps, against +4.894 ps at its sign-off. Neither comparison was
repeated on run ``release``.

The views in ``views/a0`` and ``views/b0`` are those of run ``clock_vt``,
made with ``make handoff NUM_CORES=8`` (A0) and ``make handoff
FLOW_VARIANT=b0 NUM_CORES=8`` (B0) from the final databases of that run,
with their own extraction. In each the last session found the 914 signal
pins of every Liberty view in the LEF view, with no message. ``make
signoff`` kept both sets by their stamp, a hash of the database, the GDS,
the scripts, the constraints and the flow's configuration, and both
sign-offs' ``rebuilt`` checks found the committed views equal to them.

The times below are those of run ``release``, on a machine shared with other
jobs.

.. list-table:: Run time of each view (run ``release``'s database, 4 threads)
   :header-rows: 1

   * - View
     - Seconds
   * - GDS
     - 0
   * - SPEF, extracted
     - 43
   * - LEF
     - 11
   * - netlist
     - 7
   * - Liberty, each corner
     - 62 to 72
   * - SDC, each mode
     - 116 to 128

The LEF and the Liberty views are committed for each revision. The sign-off
compares each committed view with the one just built (``[[rebuilt]]``), so
``make handoff`` must run before the sign-off reads them.

Scan
----

Every flop is a scan flop, and the block has eight chains, stitched in the
layout. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``cfg_clk`` flops of the ring node, so no chain spans two clocks and no
lockup latch is needed. The spare flops are on the chains from the start.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - 1 in ``shift``, 0 otherwise. Static.
   * - ``test_mode``
     - 1 in ``shift``, 0 in ``func``. Static. It opens every clock gate
       through its test enable and bypasses both reset synchronizers.
   * - ``scan_in[c]``, ``scan_out[c]``
     - chain c, on ``clk`` for c = 0 to 6 and on ``cfg_clk`` for c = 7

In ``shift`` both clocks run at 10 ns and the scan ports have 4 ns budgets.
Only ``func`` and ``shift`` are constrained and signed off.
Each scan flop (``SDFHx1``) passes its inverted output to the next, so a
chain of odd length delivers its bits inverted at ``scan_out``. The order of
each chain is written to ``scan_chains.tsv`` in the results folder. In run
``release`` chain 0 held 2,006 flops, chains 1 to 6 held 2,005 each and
chain 7 held 85. A shift simulation through every chain is one of the
project's own checks (``make own_checks``), and it passed on all eight
chains of A0 in run ``release``.

Spare cells
-----------

Spare clusters lie on a grid so that every point of the core is within
30 um of one, with one more cluster, ``pick``, beside the scheduler's pick
register and the B0 hook multiplexers. Each cluster holds scan flops on
ungated clock leaves, already on the chains, and NAND2, NOR2, inverter,
AOI22 and XOR2 gates whose inputs are tied. Spare cells are named
``spare_<cluster>_<kind>_<n>`` (``spare_r0c0_nand2_0``), and the flow writes
their list with placements to ``spare_cells.tsv`` in the results folder.
``make spare_map`` writes the spare-cell map of A0 and B0 from their final
databases to ``build/spare_map/``, as a table and a picture.

.. list-table:: Spare cells of A0 in run ``release``
   :header-rows: 1

   * - Item
     - Count
   * - clusters
     - 52
   * - scan flops
     - 316
   * - gates (NAND2, NOR2, inverter, AOI22, XOR2, 314 each)
     - 1,570
   * - tie cells
     - 523
   * - share of the cell area
     - 2.02%
   * - farthest core point from a cluster
     - 26.6 um

Revision B0
-----------

B0 makes two changes, both from spare cells and in metal only:

1. A ring released by a completion wins the next pick once, ahead of the
   round-robin order, which it leaves unchanged.
2. STATUS bit 12 becomes a sticky flag, set by every translation completion
   returned as unsupported request and cleared by writing 1.

No instance is added, moved or resized, and the clock tree is not touched.
The two changes take at most 30 gates and eight flops. A0 already holds the
hooks that they use as kept library cells with named nets: a tie-low select
that drives multiplexers on the encoded pick and a gate on the round-robin
pointer's load, and a tie on STATUS bit 12 beside named event and clear nets.
B0 reconnects the two tie nets to spare logic. A GDS XOR of B0 against A0 must
be empty outside the metal and via layers, so B0 needs new masks for those
layers only. Pins, outline and supply straps are those of A0, and the views
of B0 are made from its own final database.

The register and pick behaviour of each revision is given in the interface
document (sections STATUS and Pick order). IDENT reads the same in both. B0
is signed off with its own configuration (``signoff/dma_translator_b0.toml``)
under the limits of A0.

In runs ``release`` and ``clock_vt`` B0 took the same 7 spare gates and 1
spare flop. The priority
select is driven by an inverter of the ``pick`` cluster. The sticky bit is a
flop, a NOR2 and an AOI22 of cluster ``r1c1``, and the unsupported-request
event reaches them through four spare inverters. Besides the changed nets,
25 nets of A0 were routed again beside them to keep the corner spacing,
with their connections unchanged. The GDS XOR against A0 differs on metal
and via layers only. The sign-off of B0 found no change to the placement,
base layers, clock tree, pins or outline of A0, no cell added, removed,
resized or moved, and no routing violation, and proved B0 equal to its
changed RTL. In run ``clock_vt`` B0 meets setup by 15.34 ps at SS and hold
by 5.62 ps at FF, with a drop of 2.30% on VDD and 2.42% on VSS and 146.8 mW
on the workload (estimates). Its verdict is SIGNOFF PASS.
