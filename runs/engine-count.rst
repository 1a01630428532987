Engine count at the first synthesis
===================================

The number of engines was set after the first synthesis of both levels, from the cell counts and
from the throughput that the engine reached in simulation.

First synthesis
---------------

Both levels were synthesised with the project's settings (``flow/common/settings.mk``: slow corner,
LVT, RVT and SLVT, no adder map, inferred clock gates). The engine count below is the whole
partition with its seven SRAMs; the top's count holds the engines as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Flip-flops
     - Source
   * - Engine, first synthesis (transform not yet final)
     - 30,590
     - 8,593 (4,588 of it SRAM)
     - 5,495
     - E1
   * - Engine, final RTL of this pass
     - 30,536
     - 8,570
     - 5,495
     - E5
   * - Top, first synthesis
     - 21,341
     - 3,494
     - 7,380
     - T0 (top RTL not yet final)

The engine is about 45% larger than the plan's 21,000 cells. The transform alone is about 13,400
cells, because the bit-packed row buffers need 128-bit word registers and 4-bit-granular shifters
for levels 2 and 3, and the coding path about 8,000 (the 128-bit CRC, ten two-lane contexts and the
two shifters).

Choice
------

.. list-table::
   :header-rows: 1

   * - Engines
     - Cells (engines + top, synthesis)
     - Distance from 183,000
     - Throughput
   * - 6
     - about 6 x 30,500 + 18,000 = 201,000
     - +18,000
     - at most 9.5 pixels a cycle; about 8.1 expected (estimate, see below)
   * - 8
     - about 8 x 30,500 + 21,000 = 265,000
     - +82,000
     - at most 12.7; 10.76 measured

By cell count six engines come nearer. An engine takes 2,575 cycles a tile (the transform's own
measurement, and 2,580 in the engine bench), so six engines give at most 9.5 pixels a cycle. The
encoder bench's workload (three back-to-back frames of 48 noise tiles, all 241-row records) measured
10.76 pixels a cycle with eight engines, 85% of their 12.7. At the same share six engines would give
about 8.1, below the specification's 8.9. This figure is an estimate: the bench checks round-robin
dispatch over eight engines and was not run with six.

``NUM_ENGINES`` therefore stays 8. The six-engine outlines (engine 162 x 108 um, die 518 x 324 um)
stay in ``flow/engine/config.mk`` and ``flow/encoder/config.mk`` and were placed once
(``engine-placement.rst``); the eight-engine outline is the one built.
