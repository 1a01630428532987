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
     - at most 9.5 pixels a cycle; 8.64 measured (a copy of the bench, see below)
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
10.76 pixels a cycle with eight engines, 85% of their 12.7. A copy of the bench set for six engines
measured 8.64 in the same workload, 91% of their 9.5 and below the specification's 8.9. Before that
run, six engines had been estimated at about 8.1 from the eight-engine share.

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
``ENGINES`` is 8, and sign-off's bench overrides no parameter. A six-engine bench is therefore a
copy. ``scripts/six_engine_bench.sh`` makes it in ``build/six_engine`` from the checkout, builds it
with Verilator 5.046 on two threads (sign-off's warning and initial-value flags, the kit's cell model
for the clock gate), and runs ``+test=workload +seed=1``, the run and seed that sign-off's bench uses
for eight. The copy differs from the checkout in these lines only:

.. list-table::
   :header-rows: 1

   * - File
     - Change in the copy
   * - ``tb/test_data_pkg.sv``
     - ``ENGINES`` is 6
   * - ``tb/encoder_tb.sv``
     - the encoder takes ``NUM_ENGINES`` from ``ENGINES``, and both ``configure`` calls of the
       workload enable engines 0 to 5 (mask ``8'h3F``)
   * - ``rtl/engine/engine.sv``
     - the default of ``NUM_ENGINES`` is 6, so that the engine's scan ports are as wide as the top's
   * - ``tb/frame_reader.sv``
     - the job queues are declared ``jobs [8][$]`` instead of ``jobs [ENGINES][$]``

With the first three changes alone the run stalls. The frame reader sends one beat for each command
and then no more, although it holds all four credits of engine 0. The input stage counts 510
beats owed to engine 0, no engine requests an offset, and the first frame closes on the inactivity
limit after 65,536 cycles::

    [66051.5 ns] frame 0  FAILED: 0 records, 48 missing, 0 duplicate, 0 dropped, end 13, reason 4
    BENCH FAIL at 92000.000 ns: watchdog: test workload still running at 92000 ns
    six-engine: FAILED: 0 of 3 frames checked (see build/six_engine/run.workload.log)

The cause is in the simulator's handling of the frame reader, not in the top. The reader keeps one
queue of jobs for each engine in ``job_t jobs [ENGINES][$]`` and counts each beat with
``jobs[pick][0].sent++``. With six queues a variable index can name a queue that does not exist, so
Verilator 5.046 writes through a bounds-checked temporary. It sets ``sent`` in the first element of
that temporary and copies the temporary over ``jobs[pick]``, but never loads it from
``jobs[pick]`` first. The job that comes back has a length (``beats``) of 0, so the reader's test
``sent < beats`` fails from the second beat on. The ``push_back`` of a dispatched job goes through a
second temporary of the same kind, which collects every job pushed since the start. With eight
queues Verilator indexes by the low three bits and writes in place, and the same code works, which
is why sign-off's bench never met it. The generated C++ of the reader shows the temporary, and a
few lines reproduce it without the design::

    typedef struct { int beats; int sent; } job_t;
    job_t jobs [`SIZE][$];

    initial begin
      job_t job = '{beats: 256, sent: 0};
      for (int index = 1; index <= 2; index++) jobs[index].push_back(job);
      $display("queue sizes %0d and %0d", jobs[1].size(), jobs[2].size());
      for (int index = 1; index <= 1; index++) jobs[index][0].sent++;
      $display("beats %0d and sent %0d", jobs[1][0].beats, jobs[1][0].sent);
    end

With ``SIZE`` 6 this prints sizes 1 and 2, then beats 0 and sent 1. With ``SIZE`` 8 it prints sizes
1 and 1, then beats 256 and sent 1. Verilator's issue 5614 ("Variable index into queue array")
reports the same growth of pushed queues in an array of three. Icarus cannot take the reader's
unpacked structures, so no second simulator was run.

The fourth change works around it in the copy: eight queues are declared, and the reader's round
robin still runs over the six engines. No RTL was changed. The bench in the repository keeps
``jobs [ENGINES][$]``, which is correct at eight. The copy then checks all three frames::

    [23075.5 ns] frame 0 checked: 48 records, 0 missing, 0 duplicate, 0 dropped, end 11581, reason 1
    [45832.5 ns] frame 1 checked: 48 records, 0 missing, 0 duplicate, 0 dropped, end 11581, reason 1
    [68585.5 ns] frame 2 checked: 48 records, 0 missing, 0 duplicate, 0 dropped, end 11581, reason 1
    workload: 3 frames of 48 noise tiles in 68261 cycles, peak 5 bursts outstanding
    FIGURE pixels_per_cycle 8.64
    BENCH FAIL at 68586.500 ns: sustained rate 8.64 pixels a cycle, below 8.9
    six-engine: 3 frames checked, 8.64 pixels a cycle in 68261 cycles, under the 8.9 of the specification

.. list-table::
   :header-rows: 1

   * - Bench, ``+test=workload +seed=1``
     - Engines
     - Frames checked
     - Cycles
     - Pixels a cycle
   * - Checkout at ``3129b2e``, built as the script builds the copy
     - 8
     - 3 of 3
     - 54,944
     - 10.74
   * - Copy of ``3129b2e`` without the fourth change
     - 6
     - 0 of 3 (watchdog)
     - none
     - none
   * - Copy of ``3129b2e`` with all four changes
     - 6
     - 3 of 3
     - 68,261
     - 8.64

The bench's own rate check fails at six engines, as the figure is under 8.9. The script prints that
result and does not count it, because the rate is the figure that it measures. It fails on a stall,
on a frame that is not checked, on any other failed check and on a missing figure, and it failed as
shown above when it was run once without the fourth change. Only the workload run was made with the
copy. The other eleven runs of the bench were not, and some of them read engines 6 and 7 by number.
Sign-off's checks (coverage, mutants) and the six-engine layout were not run on it.

``NUM_ENGINES`` therefore stays 8, and the eight-engine layout is the release. Six engines come
nearer 183,000 cells, but they miss the specification's 8.9 pixels a cycle by 3% in the bench's
workload. The six-engine outlines (engine 162 x 108 um, die 518 x 324 um) stay in
``flow/engine/config.mk`` and ``flow/encoder/config.mk`` and were placed once
(``engine-placement.rst``). The eight-engine outline is the one built.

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

