Runs
====

Each run that decided something has a record here. Figures are at the SS
corner for setup and FF for hold, with ideal clocks before the clock tree
and placement or global-route parasitics before extraction.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth_r64_first (`synth_first.rst`_)
     - before b84137a
     - synthesis, 91,127 cells
     - -
     - -
     - -
     - -
     - -
     - 22,717
   * - synth_r48_first (`synth_first.rst`_)
     - before b84137a
     - synthesis, 80,363 cells
     - -
     - -
     - -
     - -
     - -
     - 21,379
   * - synth_r48_2028 (`synth_first.rst`_)
     - between b84137a and 66facb5
     - synthesis, 67,406 cells
     - -
     - -
     - -
     - -
     - -
     - 20,167
   * - synth_c6fe (`synth_first.rst`_)
     - 6fe98af
     - synthesis, 66,864 cells
     - -
     - -
     - -
     - -
     - -
     - 20,085
   * - place_r48 (`place_r48.rst`_)
     - between b84137a and 66facb5
     - detailed placement
     - -105.2
     - -43.05
     - -16.2
     - 0.193
     - -
     - 22,185
   * - place_c6fe (`place_c6fe.rst`_)
     - 6fe98af
     - detailed placement with setup repair
     - -3.3
     - -0.008
     - -15.9
     - 0.194
     - -
     - 22,160
   * - place_base (`place_c6fe.rst`_)
     - 6fe98af, scripts of dc5eb7d
     - detailed placement with setup repair
     - -5.3
     - -0.017
     - -16
     - -
     - -
     - 22,183

   * - base_cts (`cts_base.rst`_)
     - 6fe98af, scripts of 9e16cdf
     - clock tree with setup and hold repair, 89,451 cells
     - -1.7
     - -0.002
     - -26.7
     - -
     - -
     - -
   * - b0_trial (`b0_trial.rst`_)
     - 6fe98af, placed database of place_base
     - trial B0 netlist timed at placement
     - -49.4
     - -1.186
     - -
     - -
     - -
     - -
   * - b0_trial_grt (`b0_trial.rst`_)
     - 6fe98af, globally routed database of base
     - trial B0 netlist timed at global route
     - -97.3
     - -10.416
     - -
     - -
     - -
     - -
   * - base (`signoff_base.rst`_)
     - 6fe98af, scripts of 1c56011
     - final layout and GDS, full sign-off FAIL, 98,734 cells
     - -32.6
     - -3.486
     - -9.3
     - 0
     - 0 in routing; sign-off DRC 5 rules
     - 23,994
   * - scan_reorder (`scan_reorder.rst`_)
     - 6fe98af, clock-tree database of base without its hold buffers
     - scan chains reordered, hold repair at FF in a scratch session
     - -
     - -
     - -79.0
     - -
     - -
     - -
   * - base_grt (`route_base.rst`_)
     - 6fe98af, scripts of 11e7c7a
     - global route with repair, 98,734 cells; detailed route unfinished
     - -6.1
     - -0.021
     - 7.2
     - 0
     - -
     - -
   * - freeze_grt (`freeze.rst`_)
     - fdc67e6, flow of 462993d, die 196 x 280 um
     - global route with repair, 79,367 cells
     - 0.2
     - -
     - 10.0
     - 0
     - -
     - -
   * - freeze (`signoff_freeze.rst`_)
     - fdc67e6, flow of 462993d
     - final layout without ECO, 88,652 cells with taps
     - -41.1
     - -7.909
     - -7.8
     - 0
     - 0 (routing), stale rows only (sign-off)
     - 23,181
   * - cts_tree (`cts_tree.rst`_)
     - fdc67e6, placed database of freeze
     - clock trees without repair
     - -
     - -
     - -
     - -
     - -
     - -
   * - ir_trace (`ir_trace.rst`_)
     - fdc67e6, final database of freeze
     - static drop analysis alone, on copies with grid changes
     - -
     - -
     - -
     - -
     - -
     - -
   * - mask_grt (`mask.rst`_)
     - d57ffbc, flow of 173f2db, die 192 x 275 um
     - global route with repair, 92,288 cells
     - -30.2
     - -1.793
     - 8.5
     - 0
     - -
     - 24,298
   * - mask (`signoff_mask.rst`_)
     - d57ffbc, flow of 173f2db
     - final layout without ECO, 92,288 cells with taps
     - -96.0
     - -31.452
     - -6.3
     - 0
     - 0 (routing), 21 V2.S.1 markers (sign-off)
     - 24,298
   * - outline_cts_margin (`outline.rst`_)
     - d57ffbc, flow of 96d3461
     - clock tree repair, stopped twice (a 25 ps setup margin)
     - -28.3
     - -
     - -
     - -
     - -
     - -
   * - outline_grt (`outline.rst`_)
     - d57ffbc, flow of 0ed49d6
     - global routing, 92,773 cells with taps
     - -10.7
     - -0.210
     - 9.3
     - 0
     - -
     - 24,388
   * - outline (`signoff_outline.rst`_)
     - d57ffbc, flow of 0ed49d6
     - final layout without ECO, 92,773 cells with taps
     - -56.8
     - -9.644
     - -0.12
     - 0
     - 0 (routing and sign-off)
     - 24,388
   * - ir_grid (`ir_grid.rst`_)
     - d57ffbc, final database of outline
     - static drop analysis alone, with the new grid copied in
     - -
     - -
     - -
     - -
     - -
     - -
   * - cts_balance (`cts_balance.rst`_)
     - d57ffbc, split gates and new balance
     - global routing, 91,350 cells after the tree
     - -1.6
     - -0.004
     - -
     - 0
     - -
     - -
   * - rebuild (`rebuild.rst`_)
     - d57ffbc, flow of 92d03fc
     - make signoff from a clean clone, final layout without ECO, 83,332 placed cells (sign-off count)
     - -47.9
     - -4.960
     - 1.2
     - 0
     - 0 (routing and sign-off)
     - 24,325
   * - eco_trial (`eco_trial.rst`_)
     - d57ffbc, routed database of rebuild
     - ECO repair and the first round of routing again from the guides, stopped
     - 5.5 (flow's extraction, before routing)
     - -
     - -
     - -
     - 31,002 after the first round
     - -
   * - chain (`chain.rst`_)
     - d57ffbc, flow of 2db80b7 (ECO=0)
     - make signoff, final layout without ECO, 86,934 placed cells (sign-off count)
     - -46.4
     - -7.823
     - -0.29
     - 0
     - 0 (routing and sign-off)
     - -
   * - eco (`eco.rst`_)
     - d57ffbc, flow of c6485d5 (ECO=1, setup margin 5 ps) on run chain's routed database
     - ECO stage, final layout; sign-off slack group only (the full run was ended by the out-of-memory killer after lvs)
     - -15.0
     - -0.066
     - +3.17
     - 0
     - 0 (routing; sign-off DRC not run)
     - -

   * - full (`full.rst`_)
     - d57ffbc, flow of 9d1a19b (ECO=1, setup margin 25 ps)
     - make signoff from an empty build folder, final layout with ECO, 86,956 placed cells (sign-off count)
     - -3.36
     - -0.005
     - +3.40
     - 0
     - 0 (routing, ECO and sign-off)
     - -

   * - full_vt (`full.rst`_)
     - d57ffbc, flow of 9e0c2bf (threshold-swap stage after the ECO)
     - run full's folder, threshold swaps (8 cells), final stage and the full sign-off: SIGNOFF PASS
     - +4.89
     - 0
     - +3.40
     - 0
     - 0 (routing, ECO and sign-off)
     - -

   * - hooks (`hooks.rst`_)
     - 338d7a1 (ECO hooks, release rule), flow of the landing commit (threshold swaps, then the ECO stage)
     - make signoff from an empty build folder on the 52% outline, 411 threshold swaps, no net routed again, 87,180 placed cells: SIGNOFF FAIL (ir, record); B0 by make b0 from 3 spare gates and 1 flop
     - +2.37
     - 0
     - +2.32
     - 0
     - 0 (routing and sign-off)
     - 13,959
   * - ir_outline (`ir_outline.rst`_)
     - 58b9341, floorplans of candidate outlines
     - floorplan trials of the static drop with run hooks' cells in place: VSS 22.0 mV on hooks' die, 16.0 mV on the 287.70 um die
     - -
     - -
     - -
     - -
     - -
     - -
   * - release (`release.rst`_, `signoff_release.rst`_, `release_paths.rst`_)
     - 58b9341, die 200.48 x 287.70 um (7d05807), flow of f72a9a3
     - make final from an empty build folder on the 287.70 um die, 443 threshold swaps, ECO stage (444 resized, 50 hold buffers, every net routed again), 87,862 placed cells: A0 SIGNOFF PASS; B0 by make b0 (scripts of b716abb) from 7 spare gates and 1 flop, SIGNOFF PASS (+6.90 ps, +4.57 ps); clock insertion 432.8 ps and skew 73.1 ps miss the plan, the B0 trial stops on -0.1 ps
     - +7.11
     - 0
     - +4.52
     - 0
     - 0 (routing and sign-off)
     - 14,057
   * - clock_vt (`clock_vt.rst`_, `signoff_clock_vt.rst`_, `clock_vt_paths.rst`_)
     - 58b9341, die 200.48 x 287.70 um, flow of 5eaa7b9 (A0 stages to the ECO stage kept from run release)
     - make signoff at 5eaa7b9 on a copy of run release's build folder: 7,728 clock cells to SLVT after the ECO stage, A0 SIGNOFF PASS; B0 by make b0 from 7 spare gates and 1 flop, SIGNOFF PASS (+15.34 ps, +5.62 ps); clock insertion 379.9 ps, skew 64.6 ps misses the plan, the B0 trial passes
     - +17.07
     - 0
     - +5.62
     - 0
     - 0 (routing and sign-off)
     - 14,057
   * - tree (`tree.rst`_)
     - run release's placement (f72a9a3), die 200.48 x 287.70 um
     - tree stage without repair, one variant at a time: port nets alone, clock gates driving their registers, spare flops and macro buffers on nearby leaves, trunk repeaters; 1,885 to 3,079 clock cells against 7,448 with the gated nets built
     - -
     - -
     - -
     - -
     - -
     - 11,406 to 12,162
   * - outline_tree (`outline_tree.rst`_)
     - 4535df3 on run release's placement; then dies of 184.72 and 187.60 x 287.70 um
     - tree stage with repair on the old placement (52% at a width of 184.72 um); floorplan drop trials of 200.48, 184.72 and 187.60 um (VDD 2.16%, 4.04%, 2.75%); placement and a tree stage at 187.60 um, stopped with its repair at -54.6 ps in the pick loop
     - -0.76
     - -
     - +7.54
     - -
     - -
     - 11,800
   * - rehearsal (`rehearsal.rst`_, `rehearsal_steps.rst`_)
     - 0ba9cbd, die 184.72 x 287.70 um
     - make signoff from an empty build folder in 3 h 36 min (A0 sign-off 27 groups passed, failed ir 4.14%, rebuilt, record): A0 to the final stage in 2 h 05 min, 468 threshold swaps after routing and no ECO stage; insertion 281.5 ps, skew 54.4 ps, group 21.2 ps, 3,163 clock cells, 2,682 hold buffers, utilization 52.00% (flow's extraction)
     - +2.06
     - 0
     - +2.59
     - 0
     - 0 (routing)
     - 11,896
   * - repair (`repair.rst`_, `repair_steps.rst`_)
     - b9331a3 (mended RTL) laid out at 93469a4, b516d91 and cd068ca, die 187.60 x 287.70 um
     - A0 and B0 from the mended RTL: the tree builder left one gate copy off (connected after the tree since b516d91), 370 threshold swaps after routing, 11 of them for hold with a launching flop among them, no ECO stage; A0 sign-off 28 groups passed before its views were committed (rebuilt failed), then SIGNOFF PASS (30 groups) with its views committed; insertion 338.3 ps, skew 85.9 ps, group 21.4 ps, 3,161 clock cells, 2,984 hold buffers, utilization 51.54%, drop 2.85% on VDD
     - +3.53
     - 0
     - +2.96
     - 0
     - 0 (routing)
     - 12,060

.. _synth_first.rst: synth_first.rst
.. _place_r48.rst: place_r48.rst
.. _place_c6fe.rst: place_c6fe.rst
.. _cts_base.rst: cts_base.rst
.. _b0_trial.rst: b0_trial.rst
.. _scan_reorder.rst: scan_reorder.rst
.. _signoff_base.rst: signoff_base.rst
.. _route_base.rst: route_base.rst
.. _freeze.rst: freeze.rst
.. _signoff_freeze.rst: signoff_freeze.rst
.. _cts_tree.rst: cts_tree.rst
.. _ir_trace.rst: ir_trace.rst
.. _ir_grid.rst: ir_grid.rst
.. _cts_balance.rst: cts_balance.rst
.. _mask.rst: mask.rst
.. _signoff_mask.rst: signoff_mask.rst
.. _outline.rst: outline.rst
.. _signoff_outline.rst: signoff_outline.rst
.. _rebuild.rst: rebuild.rst
.. _eco_trial.rst: eco_trial.rst
.. _chain.rst: chain.rst
.. _eco.rst: eco.rst
.. _full.rst: full.rst
.. _hooks.rst: hooks.rst
.. _ir_outline.rst: ir_outline.rst
.. _release.rst: release.rst
.. _signoff_release.rst: signoff_release.rst
.. _release_paths.rst: release_paths.rst
.. _clock_vt.rst: clock_vt.rst
.. _signoff_clock_vt.rst: signoff_clock_vt.rst
.. _clock_vt_paths.rst: clock_vt_paths.rst
.. _tree.rst: tree.rst
.. _outline_tree.rst: outline_tree.rst
.. _rehearsal.rst: rehearsal.rst
.. _rehearsal_steps.rst: rehearsal_steps.rst
.. _repair.rst: repair.rst
.. _repair_steps.rst: repair_steps.rst
