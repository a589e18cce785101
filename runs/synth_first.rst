First synthesis and the RINGS setting
=====================================

The first synthesis of the full RTL ran on the ORFS ASAP7 flow (WC corner,
LVT, RVT and SLVT, ``DFFHQx4`` not used) with the planned RINGS = 64, then
again at the lowest legal setting, RINGS = 48. The RTL of the first pair was
the working copy before the first commit. The second pair ran on the working
copy of 20:28, which lies between commits b84137a and 66facb5, after the core
had moved register groups behind clock gates.

.. list-table::
   :header-rows: 1

   * - Run
     - RINGS
     - Cells
     - Flops
     - Clock gates
     - Area (um2, macros included)
     - SLVT
   * - synth_r64_first
     - 64
     - 91,127
     - not recorded
     - not recorded
     - 22,716.7
     - 15.7%
   * - synth_r48_first
     - 48
     - 80,363
     - 14,319
     - 530
     - 21,378.7
     - 15.7%
   * - synth_r64_2028
     - 64
     - 74,275
     - not recorded
     - not recorded
     - not recorded
     - 17%
   * - synth_r48_2028
     - 48
     - 67,406
     - 13,740
     - 668
     - 20,167.0
     - 17.0%
   * - synth_c6fe
     - 48
     - 66,864
     - 13,768
     - 668
     - 20,085.4
     - 17.1%

Run synth_c6fe is commit 6fe98af, after the RTL timing fix. Cell counts
include the 24 macros. A ring costs about 430 mapped cells, so
RINGS = 48 comes nearest to 48,000 within the legal range of 48 to 96, and it
is the setting of the flow (``RINGS ?= 48``).

The count stays 40% above the planned 48,000 at RINGS = 48. About 14,000 of
the cells are flops that the plan itself calls for (PLRU state 256 x 7, link
table 256 x 9, egress queues 2 x 10 x 116 bits, tracker entries, ring slices),
and ASAP7 has no flop with an enable, so every register that holds its value
costs a multiplexer unless it is behind a clock gate. A generic Yosys mapping
of the same RTL counts 51,237 cells at RINGS = 48, so the ORFS mapping for
speed adds about a third. This miss is open; see the README.

From report ``synth_stat.txt`` of synth_r48_first::

   Chip area for module '\dma_translator': 21378.706060
     of which used for sequential elements: 4175.770320 (19.53%)
