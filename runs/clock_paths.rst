Clock paths of the pick loop in run full_vt
===========================================

The final database of run full_vt (9e0c2bf, before the ECO hooks) was read
in OpenROAD with the sign-off's SS parasitics and the final SDC, with 2
threads. One script listed the clock arrival of every register clock pin
without derates or driving cell, and a second reported the worst setup
paths through a slice's ``picked_q`` with the clock paths expanded.

Worst loop path
---------------

The worst path through ``picked_q`` ran from
``slices[10].slice.picked_q`` to ``slices[15].slice.next[4]`` with +7.6 ps.
The two flops sit on different halves of the register tree, which splits
below its second buffer (``clkbuf_0_clk_regs``, 145.5 ps into the tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - Launch
     - Capture
   * - clock arrival with derates (ps)
     - 417.7
     - 351.1
   * - clock arrival without derates (ps)
     - 375.5
     - 361.6
   * - clock reconvergence pessimism removed (ps)
     - 
     - 17.9

The capture clock came 66.6 ps before the launch clock. The common path
(the first 145.5 ps) gave 17.9 ps back, so the clock cost the loop 48.7 ps:
13.9 ps of skew between the two pins, about 19 ps of derate on the clock
paths below the common point, and about 16 ps between the late and early
delays of the clock port's driver and of the tree's slews.

Arrivals
--------

Without derates the 14,038 register clock pins arrived between 347.3 and
389.6 ps and the 173 ready, pick and scheduler flops between 359.8 and
377.5 ps. The latest sinks are tracker result registers behind clock gate
copies (389.1 to 389.6 ps). The macro clock pins, which the own skew check
also counts, were the earliest (331.2 ps), so the check read 58.5 ps.

What it decides
---------------

A balanced clock group for the loop (design review H3) gains from a
common clock path as much as from a small skew: with the loop's flops on
one branch down to a buffer at about 300 ps, the derate below the common
point would cost about 8 ps instead of 19 ps. The tree builder has no
setting for such a group, so it needs a change to the tree after the
builder's run. It was not built in run hooks, whose loop carries the hook
mux on the tree scripts of 338d7a1.
