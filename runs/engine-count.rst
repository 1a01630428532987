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
   * - 7
     - about 7 x 30,500 + 19,500 = 233,000 (estimate, the top between its six- and eight-engine
       counts; not buildable, see below)
     - +50,000
     - at most 11.1; about 9.4 expected (estimate)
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

Seven engines and the bench at six and seven
--------------------------------------------

Seven engines would sit between the two, at about 7 x 30,167 + 28,927 = 240,096 placed cells
(estimate, with the top's count at eight engines) and at most 7 x 4,096 / 2,580 = 11.1 pixels a
cycle, or about 9.4 at the workload's share of 85% (estimate). The RTL cannot build them. The top
makes ``NUM_ENGINES / 2`` columns of a north and a south engine, so seven gives three columns and six
engines, while the input stage and the allocator count seven. The scan plan needs 72 / ``NUM_ENGINES``
chains an engine, which is not a whole number for seven, and the floorplan has two equal rows. The
RTL is frozen, so no seven-engine run was made.

At six engines the top's ``NUM_ENGINES`` is a parameter, and the engine has its own, which sets only
the width of its scan ports. The bench has no parameter for the count: its package constant
``ENGINES`` is 8, and sign-off's bench overrides no parameter. For a measurement the bench was copied
into the build folder with ``ENGINES`` set to 6, the encoder instantiated with ``NUM_ENGINES`` 6 and
the workload's engine mask 0x3F, and built with Verilator as sign-off builds it. A second build also
set the engine's default to 6 in a copy of the RTL. Both stalled in the same way in
``+test=workload +seed=1``: the frame reader sent two beats to each engine and then no more, although
it held all four credits of engine 0 and the input stage still counted 510 beats owed to it. No
engine requested an offset, and the first frame closed on the inactivity limit after 65,536 cycles::

    [66051.5 ns] frame 0  FAILED: 0 records, 48 missing, 0 duplicate, 0 dropped, end 13, reason 4
    BENCH FAIL at 92000.000 ns: watchdog: test workload still running at 92000 ns

The cause, in the copied bench or in the six-engine top, was not found, so no throughput was
measured at six or at seven engines and the six-engine figure above stays an estimate. With eight
engines, sign-off's bench at ``b0664ab`` measured 10.74 pixels a cycle in the same workload.

``NUM_ENGINES`` therefore stays 8, and the eight-engine layout is the release. The six-engine outlines (engine 162 x 108 um, die 518 x 324 um)
stay in ``flow/engine/config.mk`` and ``flow/encoder/config.mk`` and were placed once
(``engine-placement.rst``); the eight-engine outline is the one built.

Planned size
------------

The specification plans the size that the released layout has, because the first estimate of about
183,000 cells rested on an engine of about 21,000. The figures are the placed cell counts before the
clock tree in the ``make signoff`` at ``739a858`` (the project's own cell check, run by hand on each
level's ``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
   * - Engine (E16)
     - 30,167
   * - Top, engines as macros (T12)
     - 28,927
   * - In all, eight engines
     - 8 x 30,167 + 28,927 = 270,263

