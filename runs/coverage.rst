Code coverage
=============

Sign-off's ``coverage`` check builds the RTL of a level with Verilator line coverage, runs every
bench run of that level, and counts the lines and branches that the runs reach together. A branch is
each arm of an ``if`` or ``?:`` and each case item, and the instances of a module count as one. Each
level must reach 90% of its lines and 90% of its branches. The check lists what no run reached in
``coverage/uncovered.txt`` under its output folder.

Figures
-------

All runs were made with signoff 1.6d on 2026-12-25. The figures before come from the benches as they
were, with these commands::

    signoff run signoff/engine.toml --only coverage --out build/cov/engine
    signoff run signoff/encoder.toml --only coverage --out build/cov/encoder

The figures after come from the extended benches, with these commands::

    signoff run signoff/engine.toml -j 2 --only design,bench,coverage,mutants --out build/cov/engine_final2
    signoff run signoff/encoder.toml -j 2 --only design,bench,coverage,mutants --out build/cov/encoder_final2

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
     - Runs
   * - Engine
     - 99.78% (903 of 905)
     - 99.78% (903 of 905)
     - 98.46% (383 of 389)
     - 99.74% (388 of 389)
     - 7
   * - Encoder
     - 98.58% (1,877 of 1,904)
     - 99.42% (1,893 of 1,904)
     - 96.00% (816 of 850)
     - 98.71% (839 of 850)
     - 11, then 12

Both levels were over the bar before the change. The added tests reach most of what was left, and
each of them checks its results against the reference model's records or the specification.

In the same runs the benches passed, and the mutant check caught 28 of 30 mutants and 19 of 20 in
control logic at the engine, and 28 of 30 and 18 of 20 at the top, against 26 of 30 and 14 of 20
required. Sign-off reported 3.6 s of RTL simulation for the engine's runs and 8.8 s for the top's,
within the 40 s allowed at each level.

The survivors were not answered with new tests in this pass. The collar's SRAM enable stuck on in
scan mode survives at the top because the encoder bench has no scan-mode test. The engine's control
survivor inverts the capture of the tile number and rows from the header row. Read from the RTL, it
changes ``al_rows``, ``dr_rows`` and the tile number only after they have been used for the tile.
The interface description does not say that these outputs hold outside a request, so no test expects
it. An earlier run without ``-j 2``, on benches that differed only in comments, drew another control
mutant in its place and caught 20 of 20.

Added tests
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Scenario
     - Checks
   * - Engine ``images``
     - While the second half of the images is coded, the index is read at random, half of all
       cycles, so that reads meet entries being logged
     - Every entry counted on ``sts_entries`` four cycles before a read returns as logged, and the
       whole index is read back at the end
   * - Engine ``images``
     - ``scan_mode`` is held high for 64 cycles (``scan_en`` low) while a coded record waits for its
       drain, with index reads at random
     - ``dr_req`` stays high, ``al_req`` and ``dr_valid`` stay low, the record then drains equal to
       the model's, and the index entries are intact
   * - Encoder ``registers``
     - Instruction and data scans that stay in Pause-IR and Pause-DR before the first bit, after some
       bits and after the last bit
     - The instruction register captures ``01`` in its low bits, IDCODE reads ``0x15257001``, and
       BYPASS delays the data by one bit, as in IEEE 1149.1
   * - Encoder ``recovery``
     - A frame of one tile without ``cmd_last``, and a frame with one engine enabled that gets tile 1
       twice and tile 4 never
     - Close reason 1 with one record, then one missing tile and the table entry of the first copy
   * - Encoder ``abort``
     - An abort while the frame still dispatches and its granted tiles drain into a W channel that is
       ready 10% of the time, and a time-out after 5 of 8 commands
     - Close reasons 3 and 4, every written record and table entry against the model, at least one
       record after the abort
   * - Encoder ``abort``
     - One engine, a full tile and one beat of the next, with ``INACTIVITY`` brought forward one
       cycle a frame through 16 frames, from 12 cycles before the first write of a calibration frame
     - Every frame is checked, a tile once lost stays lost at every earlier time-out, and the sweep
       must hold frames with and without the record
   * - Encoder ``lengths``
     - A checkerboard, a flat and a noise tile on every engine behind a W channel ready 25% of the
       time, so that an engine reads the header of its flat tile while it codes the noise tile
     - Every frame against the model, three records from each engine
   * - Encoder ``bist_fault``, seed 12
     - Stuck-at fault in the index SRAM (``u_ix``) of every engine
     - Fail bit of SRAM 4 in each engine and no other, all done bits, and the results cleared

The time-out sweep depends on the engine's coding latency. In these runs the first write of the
calibration frame came 244 cycles after the last beat. The record was written when the time-out came
224 or more cycles after the last beat, and lost when it came 223 or fewer. If a change of the RTL
moves that point out of the sweep, the run fails with the message that the time-outs did not
straddle the allocation, and the sweep's start has to follow.

The drain's header read meets a packer write in two engines of the ``lengths`` run with seed 3. This
depends on the seed, and four other seeds tried reached it in none to one engine. The engine bench
reaches the same branch.

Tile sent twice to one engine
-----------------------------

The frame checker first expected the duplicate flag on a tile that one engine codes twice, as the
reference model's frame assembly sets it for any tile that appears twice. The RTL keeps the first
copy without the flag, and the ``recovery`` run failed::

    frame 9: table entry 1 is 000000039f0000f4, expected offset 244 rows 159 engine 3 duplicate 1
    frame 9: duplicate tiles is 0, expected 1

The specification defines the flag as "more than one engine logged this tile" (Frame layout in
memory, tile table entry), so the frame checker now sets it only when the copies come from more than
one engine, and still expects the entry of the first copy. The model and the specification disagree
for this case, and one of them has to change: the checker follows the specification until then.

What stays uncovered
--------------------

No exclusion is configured, so every figure above counts these points.

.. list-table::
   :header-rows: 1

   * - Place
     - Level
     - Reason
   * - ``drain_ctrl``, ``default`` of the state case
     - both
     - Not reachable. The state register holds seven codes of eight and is only loaded with them.
   * - ``frame_ctrl``, ``default`` of the state case
     - encoder
     - Not reachable, for the same reason (six codes of eight).
   * - ``merge_unit``, ``default`` of the state case
     - encoder
     - Not reachable, for the same reason (seven codes of eight).
   * - ``merge_unit``, a table of zero beats
     - encoder
     - Needs a frame of zero tiles, outside the range of ``FRAME_SIZE`` (1 to 32 across, 1 to 68
       down). No test writes such a frame, because the specification gives it no outcome.
   * - ``merge_unit``, the AXI writer busy when the merge opens
     - encoder
     - Not reachable. The merge starts only when the writer has drained and every engine is idle, and
       nothing can start a drain after that.
   * - ``drain_ctrl``, a log entry that waits for an index read
     - encoder
     - Not reachable at the top, which reads the indexes only while merging, when every engine is
       idle. The engine bench reaches and checks it.
   * - ``frame_ctrl``, close because every enabled engine's index is full
     - encoder
     - Needs 512 tiles accepted by every enabled engine in one frame, about 1.3 million cycles,
       which is beyond the bench's time budget and the gate-level runs that repeat it. The engine
       bench's ``index_full`` run tests the engine's side (the command credit withheld at 512
       tiles). Close reason 5 at the top is tested by ``make long-index-full``
       (``runs/long-index-full.rst``), which CI runs through ``make test`` but which these
       figures do not include.
   * - The collars' scan-mode arms
     - encoder
     - The encoder bench has no scan-mode test. The engine bench reaches and checks them.

Limits of the added checks
--------------------------

The scan-mode hold checks only that the collars leave the SRAMs alone while the engine waits. It
does not check what the collars return in scan mode, which the specification leaves open, and it
shifts no chain, since the chains are stitched in the layout.

The time-out sweep reaches the allocator's grant cycle with the allocator stopped, but the ports show
no difference there. Two planted faults were each run through the sweep in a scratch copy of the
RTL: an allocator that grants while stopped, and an engine that drops a grant arriving in the flush
cycle. Both runs passed, alone and together, with the same outcome at every time-out, so at every
alignment that the sweep tried, the grant reached the engine before the flush. The sweep therefore
checks the frame at each alignment but cannot tell these two guards from their faults.

Checks seen failing
-------------------

These new checks were run once against a fault, planted in a scratch copy of the RTL or the bench and
not kept. The other new checks were not run against a fault: the one-tile frame, the record counts
after the abort and the time-out, the three records from each engine, the paused BYPASS and
instruction scans, and the count of index reads during logging.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Result
   * - Index reads during logging (engine ``images``)
     - The index log ignores the read port (``log_ready`` tied high)
     - ``index entry 20 read during logging is 00001250011be071, expected 000017b000c40069``
   * - Scan-mode hold, SRAM contents (engine ``images``)
     - The tile-buffer and index collars enable and write their SRAMs in scan mode
     - ``index entry 18 read during logging is 00001250011be071, expected 00001f1000aae067``, from
       the later index reads
   * - Scan-mode hold, held request (engine ``images``)
     - Drain credits given in scan mode, in a copy of the bench
     - ``in scan mode dr_req 0 al_req 0 dr_valid 1, expected the request held``
   * - Scans through Pause-DR (encoder ``registers``)
     - The TAP data register shifts in Pause-DR
     - ``IDCODE paused before shifting reads 02a4ae00``
   * - Time-out sweep, straddle (encoder ``abort``)
     - The sweep started 40 cycles earlier, in a copy of the bench
     - ``time-outs from 204 to 189 cycles did not straddle the allocation (written 0, missing 1)``
   * - Time-out sweep, order (encoder ``abort``)
     - The time-out moved later each frame instead of earlier, in a copy of the bench
     - ``tile written with a time-out at 224 cycles, but not with a later one``
