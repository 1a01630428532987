Design review
=============

The architecture was reviewed before design work by reviewers who had no part in it and read only
the requirements and the architecture. Each finding below came with a concrete failing case, and
the specification carries its fix. A second review of the same documents added the findings C1 to
C4. The last column names the bench run (``+test=NAME`` of the encoder bench, or of the engine bench
where stated) or the flow run that covers the finding. Where a run is still missing, the column says
so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Vertical lifting at tile row 3 must hold x(2), d(0) and x(3) for every column, but each level
       had two row slots. Three raw rows need 168 words of the 128 available.
     - Serious
     - Two-phase lifting: after an odd row each column keeps A = 2 x(2n+1) - x(2n) and
       B = 4 x(2n) + d(n-1) + 2. Values are bit-packed at 16, 18 and 20 bits, 60 of the 64 words of
       each row-buffer SRAM.
     - Every bench run compares each tile record with the reference model, whose decoder reproduces
       the tile exactly (``rwe_decoder.py --selftest``); random, smooth and full-scale tiles in
       ``content`` and ``workload``
   * - R2
     - A hot pixel in a dark tile gives a Golomb-Rice codeword of thousands of bits at k = 0 or 1,
       which the one-cycle 128-bit packer cannot take.
     - Serious
     - Every codeword is at most 32 bits: an escape prefix of 32 - W ones, then the value at the
       subband's full width W.
     - ``content`` (dark tiles with hot pixels), checked against the model
   * - R3
     - The drain reads all four single-port tile-buffer banks while the next tile's packer writes
       two of them, and neither side could wait.
     - Serious
     - Packer and header writes win the banks. A drain read that meets one waits a cycle and keeps
       its credit. The coder stalls only while the buffer is full.
     - ``content`` (large tiles that meet in one engine, so one drains while the next codes) and
       ``lengths`` (the W channel held until every tile buffer is full)
   * - R4
     - A TAP held in reset with ``tck`` stopped keeps random state in synchronously reset
       flip-flops, so a set BIST run bit starts BIST after ``rst_n``, and a TAP reset cannot stop a
       running BIST.
     - Serious
     - The TAP controller, instruction register and MBIST_CTRL update stage are reset
       asynchronously by ``trst_n``. The BIST start in the ``clk`` domain is qualified by ``trst_n``
       synchronised into ``clk``.
     - ``bist`` (``trst_n`` during a run) and ``sweep`` (``trst_n`` at each cycle after an MBIST_CTRL
       update); the four-state reset simulation of the encoder (``make xcheck``), with ``trst_n`` low
       and ``tck`` stopped
   * - R5
     - Engine status seen at the west end is about 13 cycles old, so with one engine free and
       commands back to back it is given two commands and loses one.
     - Serious
     - One command credit for each engine, spent on dispatch and returned when its command
       register empties.
     - ``lengths`` (commands back to back to one enabled engine)
   * - R6
     - The writer credited every free W entry before it knew the tile's length, so a short tile
       left stray credits that mixed beats into another burst or deadlocked the drain.
     - Serious
     - The drain request carries the row count, the writer issues exactly rows + 1 credits, and
       the grant passes on after the last beat.
     - ``lengths`` (records of 18 to 241 rows under random AXI back-pressure and an error response)
   * - R7
     - A lost ``cmd_last`` or a beat with a bad tag left a frame that never closed, so ``cmd_ready``
       stayed low until reset and the missing tile was never reported.
     - Serious
     - The frame closes on its tile count, on the next ``cmd_first`` or on an abort, the merge marks
       unwritten tiles missing, and beats that no engine is owed are dropped and counted.
     - ``recovery`` (dropped ``cmd_last``, duplicate and missing tile, stray beats, each followed by a
       good frame)
   * - R8
     - The index-full rule counted logged entries, so an engine with 511 logged and one in coding
       still took tile 513, whose entry overwrote the frame's first two.
     - Serious
     - Count accepted tiles and withhold the command credit at 512 until the next frame. A frame in
       which every enabled engine is full stops and closes with the rest missing.
     - Engine bench ``index_full``
   * - R9
     - The top's units came to 15,200 to 16,600 cells against 15,000, the 16-beat W buffer alone
       about 5,900.
     - Serious
     - A 12-beat W buffer (0.86 beats a cycle against 0.53 needed).
     - First synthesis of the top, in the run records
   * - R10
     - The switch rule bounded a tile at the whole buffer (256 rows), not at the all-fixed cost, so
       the output and overlap figures were understated.
     - Minor
     - Switch at 240 data rows, so a tile with its header takes at most 241 rows. Output budget
       restated as 0.53 beats a cycle at 8.9 pixels a cycle.
     - ``content`` (the adversarial tile reaches exactly 241 rows)
   * - R11
     - With six engines the planned engine gives a 1.19:1 die, not 1.6:1.
     - Minor
     - Six engines get their own outline. Eight were chosen, so the six-engine outline is not built.
     - The engine-count record in the run records
   * - R12
     - Static IR with each bump as one source point reads about 3%, against the top's share of 1.8%.
     - Minor
     - Each bump is several source points on the M9 straps under its pad.
     - Top sign-off run T6, with five points under each pad (``signoff/encoder.bumps.toml``): 5.5%,
       open (``runs/signoff.rst``)
   * - C1
     - The next frame's first command closed the frame on arrival, so the last tiles still in the
       engines were marked missing. Reading "arrives" as "is accepted" fails too, since acceptance
       waits for the previous header.
     - Serious
     - An offered ``cmd_first`` holds ``cmd_ready`` low and stops dispatch. The frame closes once
       every dispatched tile is written. A pixel-inactivity limit closes a frame whose pixels never
       arrive.
     - ``recovery`` (seven tiles, then the next ``cmd_first`` at once: seven records and one missing)
       and ``abort`` (the inactivity close)
   * - C2
     - An early close or abort left part-coded tiles and owed beats in the engines, which shifted
       every later tile of that engine by the missing beats until reset.
     - Serious
     - On an abort or time-out the engines are flushed: tiles with an offset are drained, the rest,
       the command register and the pixel FIFO are discarded, and the owed counts are cleared.
       Beats that arrive before the next frame opens are dropped with their credits returned.
     - ``abort`` (abort of a frame with part-coded tiles, followed by a good frame)
   * - C3
     - Each dropped beat lost its pixel credit for good, and after four the reader could never send
       pixels to that engine again.
     - Serious
     - The input stage returns the credit of every beat it drops, queued with the engine's own
       credits so that two due in one cycle are both delivered.
     - ``recovery`` (six stray beats for engine 7, then a frame that uses it)
   * - C4
     - In capture, one pair of ``clk`` and ``apb_clk`` edges from separate tester pins could make a
       ``clk`` flip-flop capture the new value of an ``apb_clk`` flip-flop, unseen by the timing of
       either clocking assumption.
     - Serious
     - Only one of ``clk`` and ``apb_clk`` is pulsed in each capture cycle. The capture
       constraints keep the two clocks asynchronous, and the scan hand-off states the rule for
       pattern generation.
     - Capture-mode constraints; the scan hand-off is not written yet
